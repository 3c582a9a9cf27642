// HEVC syntax sequencer: walks the slice segment data and issues the bin commands.
module sed_engine_syntax_hevc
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
  localparam logic [7:0] ID_END_OF_SEGMENT = 8'd20;
  localparam logic [7:0] ID_SPLIT_CU = 8'd21;
  localparam logic [7:0] ID_TRANSQUANT_BYPASS = 8'd22;
  localparam logic [7:0] ID_CU_SKIP = 8'd23;
  localparam logic [7:0] ID_MERGE_IDX = 8'd24;
  localparam logic [7:0] ID_PRED_MODE = 8'd25;
  localparam logic [7:0] ID_PART_MODE = 8'd26;
  localparam logic [7:0] ID_INTRA_CHROMA = 8'd30;
  localparam logic [7:0] ID_MERGE_FLAG = 8'd31;
  localparam logic [7:0] ID_REF_IDX = 8'd32;
  localparam logic [7:0] ID_MVD = 8'd33;
  localparam logic [7:0] ID_MVP_FLAG = 8'd34;
  localparam logic [7:0] ID_ROOT_CBF = 8'd35;
  localparam logic [7:0] ID_CU_QP_DELTA = 8'd39;
  localparam logic [7:0] ID_LAST_PREFIX = 8'd41;
  localparam logic [7:0] ID_LEVEL_REMAINING = 8'd48;
  localparam logic [7:0] ID_END_OF_SUBSET = 8'd49;
  localparam logic [7:0] ID_EGK_PREFIX = 8'd60;

  // CONTEXT NUMBERS
  localparam logic [7:0] CTX_SPLIT_CU = 8'd0;
  localparam logic [7:0] CTX_TRANSQUANT_BYPASS = 8'd3;
  localparam logic [7:0] CTX_CU_SKIP = 8'd4;
  localparam logic [7:0] CTX_PRED_MODE = 8'd7;
  localparam logic [7:0] CTX_PART_MODE = 8'd8;
  localparam logic [7:0] CTX_PREV_INTRA = 8'd12;
  localparam logic [7:0] CTX_INTRA_CHROMA = 8'd13;
  localparam logic [7:0] CTX_MERGE_FLAG = 8'd14;
  localparam logic [7:0] CTX_MERGE_IDX = 8'd15;
  localparam logic [7:0] CTX_REF_IDX = 8'd16;
  localparam logic [7:0] CTX_MVP_FLAG = 8'd18;
  localparam logic [7:0] CTX_MVD_GREATER0 = 8'd19;
  localparam logic [7:0] CTX_MVD_GREATER1 = 8'd20;
  localparam logic [7:0] CTX_ROOT_CBF = 8'd21;
  localparam logic [7:0] CTX_SPLIT_TRANSFORM = 8'd22;
  localparam logic [7:0] CTX_CBF_LUMA = 8'd25;
  localparam logic [7:0] CTX_CBF_CHROMA = 8'd27;
  localparam logic [7:0] CTX_CU_QP_DELTA = 8'd31;
  localparam logic [7:0] CTX_TRANSFORM_SKIP = 8'd33;
  localparam logic [7:0] CTX_LAST_X = 8'd45;
  localparam logic [7:0] CTX_LAST_Y = 8'd63;
  localparam logic [7:0] CTX_CODED_SUB_BLOCK = 8'd81;
  localparam logic [7:0] CTX_GREATER1 = 8'd90;
  localparam logic [7:0] CTX_GREATER2 = 8'd114;
  localparam logic [7:0] CTX_SIG_LUMA = 8'd126;
  localparam logic [7:0] CTX_SIG_CHROMA = 8'd162;

  // PARTITION MODES
  localparam logic [2:0] PART_2NX2N = 3'd0;
  localparam logic [2:0] PART_2NXN = 3'd1;
  localparam logic [2:0] PART_NX2N = 3'd2;
  localparam logic [2:0] PART_NXN = 3'd3;
  localparam logic [2:0] PART_2NXNU = 3'd4;
  localparam logic [2:0] PART_2NXND = 3'd5;
  localparam logic [2:0] PART_NLX2N = 3'd6;
  localparam logic [2:0] PART_NRX2N = 3'd7;

  // EXP-GOLOMB OWNERS
  localparam logic [1:0] EG_MVD = 2'd0;
  localparam logic [1:0] EG_QP = 2'd1;
  localparam logic [1:0] EG_LEVEL = 2'd2;

  // SCAN TABLES
  function automatic logic [63:0][5:0] diagonal_table(input int size);
    logic [63:0][5:0] table_value;
    int x;
    int y;
    int i;
    table_value = '0;
    i = 0;
    x = 0;
    y = 0;
    while (i < size * size) begin
      while (y >= 0) begin
        if (x < size && y < size) begin
          table_value[i] = {3'(y), 3'(x)};
          i++;
        end
        y--;
        x++;
      end
      y = x;
      x = 0;
    end
    return table_value;
  endfunction

  localparam logic [63:0][5:0] DIAGONAL2 = diagonal_table(2);
  localparam logic [63:0][5:0] DIAGONAL4 = diagonal_table(4);
  localparam logic [63:0][5:0] DIAGONAL8 = diagonal_table(8);

  // 4x4 significance contexts, indexed by y * 4 + x
  localparam logic [15:0][3:0] SIG_4X4 = {4'd8, 4'd8, 4'd7, 4'd7, 4'd8, 4'd8, 4'd6, 4'd6,
                                          4'd5, 4'd4, 4'd3, 4'd2, 4'd5, 4'd4, 4'd1, 4'd0};

  typedef enum logic [5:0] {
    IDLE,
    LOCATE,
    CTU_START,
    LINE_READ,
    LINE_WAIT,
    LEFT_READ,
    LEFT_WAIT,
    CTU_SETUP,
    CQ_NODE,
    CQ_SPLIT,
    CU_TRANSQUANT_BYPASS,
    CU_SKIP,
    CU_PRED_MODE,
    PART_FIRST,
    PART_SECOND,
    PART_THIRD,
    PART_AMP,
    PART_AMP_SIDE,
    MERGE_FLAG,
    MERGE_FIRST,
    MERGE_REST,
    REF_FIRST,
    REF_SECOND,
    REF_REST,
    MVD_GREATER0,
    MVD_GREATER1,
    MVD_SIGN,
    MVP_FLAG,
    PREV_INTRA,
    MPM_INDEX,
    REM_MODE,
    CHROMA_FIRST,
    CHROMA_BITS,
    ROOT_CBF,
    TT_NODE,
    TT_SPLIT,
    TT_CBF_CB,
    TT_CBF_CR,
    TT_CBF_LUMA,
    QP_PREFIX,
    QP_SIGN,
    EG_PREFIX,
    EG_SUFFIX,
    TRANSFORM_SKIP,
    LAST_X_PREFIX,
    LAST_Y_PREFIX,
    LAST_SUFFIX,
    LAST_LOCATE,
    SUB_CODED,
    SIG_FLAG,
    GREATER1,
    GREATER2,
    SIGNS,
    LEVEL_PREFIX,
    LEVEL_SUFFIX,
    CU_END,
    END_FLAG,
    CTU_DONE,
    SAVE,
    LINE_WRITE,
    LEFT_WRITE,
    SUBSET_END,
    FINISHED,
    FAILED
  } seq_state_t;

  typedef struct packed {
    seq_state_t state;
    logic [1:0] result;                         // 0 slice end, 1 substream end, 2 needs line
    logic [15:0] addr;
    logic [15:0] units;
    logic [15:0] locate;
    logic [2:0] locate_bit;
    logic [15:0] divisor;                       // picture width in CTBs, shifted to locate_bit
    logic [7:0] x_ctb;
    logic [7:0] y_ctb;
    logic first_ctu;
    logic left_loaded;                          // left column taken from the previous segment
    // neighbours
    logic left_ctu;
    logic above_ctu;
    logic [7:0][1:0] left_depth;
    logic [7:0] left_skip;
    logic [7:0][1:0] above_depth;
    logic [7:0] above_skip;
    logic [15:0][5:0] left_mode;
    logic [15:0][5:0] above_mode;
    logic [7:0][2:0] line_entries;              // word read from the line
    logic [7:0][2:0] line_out;
    logic [7:0] line_written;
    // coding quadtree
    logic [6:0] cq_z;
    logic [1:0] cq_depth;
    logic [2:0] cu_log2;                        // follows cq_depth
    logic [3:0] cu_units;                       // CU width in 8x8 blocks
    logic qp_coded;
    // coding unit
    logic cu_bypass;
    logic cu_skip;
    logic cu_intra;
    logic [2:0] part;
    logic horizontal;
    logic [1:0] pu;
    logic merge_first;
    logic [3:0] prev_flags;
    logic [3:0][5:0] pu_mode;
    logic [5:0] chroma_mode;
    logic [4:0] value;                          // small element value in progress
    logic rem_started;
    logic [1:0] mvd_greater0;
    logic [1:0] mvd_greater1;
    logic mvd_component;
    logic [23:0] magnitude;
    // transform tree
    logic [8:0] tt_z;
    logic [2:0] tt_depth;
    logic [2:0] tu_log2;                        // follows tt_depth
    logic [4:0] cbf_cb;
    logic [4:0] cbf_cr;
    logic tt_split;
    logic cbf_luma;
    logic [2:0] todo;                           // residual blocks left: cr, cb, luma
    // exp-Golomb
    logic [1:0] eg_owner;
    logic [4:0] eg_k;
    logic [4:0] eg_ones;
    logic [4:0] eg_left;
    logic [23:0] eg_value;
    // residual block
    logic [2:0] log2;
    logic chroma;
    logic [1:0] scan;
    logic [3:0] prefix_x;
    logic [3:0] prefix_y;
    logic [5:0] suffix;
    logic [2:0] suffix_left;
    logic [4:0] last_x;
    logic [4:0] last_y;
    logic [5:0] last_sub;
    logic [3:0] last_pos;
    logic [5:0] sub;
    logic [2:0] sub_x;
    logic [2:0] sub_y;
    logic [1:0] prev_csbf;
    logic [63:0] csbf;
    logic infer_dc;
    logic [3:0] n;
    logic [15:0] sig;
    logic [15:0] greater1;
    logic [15:0] decoded1;
    logic [1:0] greater1_ctx;
    logic [1:0] ctx_set;
    logic previous_zero;
    logic previous_valid;
    logic [3:0] first_greater1;
    logic first_valid;
    logic greater2;
    logic hidden;
    logic negative;                             // sign of the level in an exp-Golomb suffix
    logic sign_hidden;
    logic level_check;                          // eg_value holds a level to compare with the limit
    logic [4:0] signs_left;
    logic [4:0] signs_done;
    logic [15:0] signs;
    logic [15:0] need;
    logic [2:0] rice;
    logic parity;
    logic [2:0] level_ones;
    // failure
    logic [3:0] cause;
    logic [7:0] id;
  } seq_t;

  seq_t s_q;
  logic armed_q;
  logic last_slot_q;

  // JOB FIELDS
  logic p_slice;
  logic [7:0] width;
  logic [2:0] ctb_log2;
  logic [2:0] edge_width;
  logic [2:0] edge_height;

  assign p_slice = job.desc.slice_type == 2'd0;
  assign width = job.desc.pic_width;
  assign ctb_log2 = job.desc.ctb_log2;
  // Remainders of the picture size in the last CTB column and row, in 8 luma samples (0 for a whole CTB).
  assign edge_width = job.desc.edge_width;
  assign edge_height = job.desc.edge_height;

  // JOB CONSTANTS
  // The descriptor stays in place while the job runs, so values derived from it are registered
  // at the start and used from the next cycle on.
  logic [1:0] ctb_depth;                        // quadtree depth of an 8x8 block
  logic [3:0] ctb_units;                        // CTB width in 8x8 blocks
  logic [2:0] column_mask;                      // CTB columns sharing one line word, less one
  logic [7:0] last_column;
  logic [7:0] last_row;
  logic [2:0] min_qg_log2;
  logic [5:0] qp_limit;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctb_depth <= '0;
      ctb_units <= '0;
      column_mask <= '0;
      last_column <= '0;
      last_row <= '0;
      min_qg_log2 <= '0;
      qp_limit <= '0;
    end else if (start) begin
      ctb_depth <= 2'(job.desc.ctb_log2 - 3'd3);
      ctb_units <= 4'd1 << 2'(job.desc.ctb_log2 - 3'd3);
      column_mask <= 3'd7 >> 2'(job.desc.ctb_log2 - 3'd3);
      last_column <= job.desc.pic_width - 8'd1;
      last_row <= job.desc.pic_height - 8'd1;
      min_qg_log2 <= job.desc.ctb_log2 - 3'(job.desc.diff_cu_qp_delta_depth);
      qp_limit <= 6'd26 + 6'(3 * job.desc.bit_depth_luma);
    end
  end

  // The product is formed in two steps, which is long before the first end_of_slice_segment_flag.
  logic [11:0] rows_low_q;
  logic [11:0] rows_high_q;
  logic [15:0] picture_last_q;                  // address of the last unit of the picture

  always_ff @(posedge clk) begin
    if (rst) begin
      rows_low_q <= '0;
      rows_high_q <= '0;
      picture_last_q <= '0;
    end else begin
      rows_low_q <= 12'(job.desc.pic_width) * 12'(job.desc.pic_height[3:0]);
      rows_high_q <= 12'(job.desc.pic_width) * 12'(job.desc.pic_height[7:4]);
      picture_last_q <= 16'(rows_low_q) + {rows_high_q, 4'd0} - 16'd1;
    end
  end

  // WORD OF A CONTEXT
  function automatic logic [6:0] word_of(input logic [7:0] context_number);
    return 7'(context_number / 8'd9);
  endfunction

  // CONTEXT ADDRESSES
  // A context is carried as its word and its position in the word, so that the window lookup is
  // a word compare. Bases are constants, and only a small offset is divided here.
  function automatic logic [10:0] at(input logic [7:0] base, input logic [4:0] k);
    logic [5:0] sum;
    sum = 6'(base % 8'd9) + 6'(k);
    return {7'(word_of(base) + 7'(sum / 6'd9)), 4'(sum % 6'd9)};
  endfunction

  function automatic logic [4:0] slot_index(input logic [10:0] address);
    logic [6:0] word;
    word = address[10:4];
    if (slot_word[1] == word && (slot_valid[1] || !(slot_valid[0] && slot_word[0] == word)))
      return {1'b1, address[3:0]};
    return {1'b0, address[3:0]};
  endfunction

  function automatic logic address_in_window(input logic [10:0] address);
    return (slot_valid[0] && slot_word[0] == address[10:4]) || (slot_valid[1] && slot_word[1] == address[10:4]);
  endfunction

  // BLOCK GEOMETRY
  function automatic logic [2:0] even_bits(input logic [8:0] z);
    return {z[4], z[2], z[0]};
  endfunction

  function automatic logic [2:0] odd_bits(input logic [8:0] z);
    return {z[5], z[3], z[1]};
  endfunction

  function automatic logic [3:0] even_bits4(input logic [8:0] z);
    return {z[6], z[4], z[2], z[0]};
  endfunction

  function automatic logic [3:0] odd_bits4(input logic [8:0] z);
    return {z[7], z[5], z[3], z[1]};
  endfunction

  function automatic logic [2:0] cu_log2_of(input seq_t s);
    return s.cu_log2;
  endfunction

  function automatic logic [3:0] cu_units_of(input seq_t s);
    return s.cu_units;
  endfunction

  // CU and TU sizes are kept beside their depths, so no size is subtracted in a step.
  function automatic seq_t set_cq_depth(input seq_t s, input logic [1:0] depth);
    seq_t r;
    r = s;
    r.cq_depth = depth;
    r.cu_log2 = ctb_log2 - 3'(depth);
    r.cu_units = 4'd1 << (ctb_depth - depth);
    return r;
  endfunction

  // Next coding node after a finished one at z.
  function automatic seq_t set_cq_size(input seq_t s, input logic [8:0] z, input logic [2:0] max_depth);
    seq_t r;
    logic [2:0] log2;
    r = s;
    log2 = aligned_log2(z, s.cu_log2, 3'd3);
    r.cq_depth = 2'(aligned_depth(z, 3'(s.cq_depth), max_depth));
    r.cu_log2 = log2;
    r.cu_units = 4'd1 << (log2 - 3'd3);
    return r;
  endfunction

  function automatic logic [3:0] ctu_width_units(input seq_t s);
    if (s.x_ctb == last_column && edge_width != 3'd0)
      return 4'(edge_width);
    return ctb_units;
  endfunction

  function automatic logic [3:0] ctu_height_units(input seq_t s);
    if (s.y_ctb == last_row && edge_height != 3'd0)
      return 4'(edge_height);
    return ctb_units;
  endfunction

  // Depth of the node that follows a finished node, from the alignment of its z index.
  function automatic logic [2:0] aligned_depth(input logic [8:0] z, input logic [2:0] depth, input logic [2:0] max_depth);
    logic [2:0] result;
    result = depth;
    for (int level = 1; level <= 4; level++) begin
      if (3'(level) <= max_depth && (z & ((9'd1 << (2 * level)) - 9'd1)) == 9'd0 && max_depth - 3'(level) < result)
        result = max_depth - 3'(level);
    end
    return result;
  endfunction

  // Size of that node, as log2 of its width: base plus the pairs of zero bits at the end of z.
  function automatic logic [2:0] aligned_log2(input logic [8:0] z, input logic [2:0] log2, input logic [2:0] base);
    logic [2:0] result;
    result = log2;
    for (int level = 1; level <= 4; level++) begin
      if ((z & ((9'd1 << (2 * level)) - 9'd1)) == 9'd0 && base + 3'(level) > result)
        result = base + 3'(level);
    end
    return result;
  endfunction

  // Scan position of coefficient n in a 4x4 sub-block: {y, x}
  function automatic logic [3:0] scan4(input logic [1:0] scan, input logic [3:0] n);
    logic [5:0] entry;
    if (scan == 2'd1)
      return {n[3:2], n[1:0]};
    if (scan == 2'd2)
      return {n[1:0], n[3:2]};
    entry = DIAGONAL4[n];
    return {entry[4:3], entry[1:0]};
  endfunction

  // Sub-block i of a block with 2^size_log2 sub-blocks a side: {y, x}
  function automatic logic [5:0] scan_sub(input logic [1:0] scan, input logic [1:0] size_log2, input logic [5:0] i);
    if (size_log2 == 2'd0)
      return 6'd0;
    if (size_log2 == 2'd1 && scan == 2'd1)
      return {2'd0, i[1], 2'd0, i[0]};
    if (size_log2 == 2'd1 && scan == 2'd2)
      return {2'd0, i[0], 2'd0, i[1]};
    if (size_log2 == 2'd1)
      return DIAGONAL2[i];
    if (size_log2 == 2'd2)
      return DIAGONAL4[i];
    return DIAGONAL8[i];
  endfunction

  // Inverse diagonal scan, as tables indexed by {y, x} in rows of eight
  function automatic logic [63:0][5:0] inverse_table(input int size);
    logic [63:0][5:0] forward;
    logic [63:0][5:0] table_value;
    forward = diagonal_table(size);
    table_value = '0;
    for (int i = 0; i < size * size; i++)
      table_value[{forward[i][5:3], forward[i][2:0]}] = 6'(i);
    return table_value;
  endfunction

  localparam logic [63:0][5:0] INVERSE2 = inverse_table(2);
  localparam logic [63:0][5:0] INVERSE4 = inverse_table(4);
  localparam logic [63:0][5:0] INVERSE8 = inverse_table(8);

  function automatic logic [5:0] scan_index(input logic [1:0] scan, input logic [1:0] size_log2, input logic [2:0] x,
                                            input logic [2:0] y);
    if (scan == 2'd1)
      return 6'((y << size_log2) | x);
    if (scan == 2'd2)
      return 6'((x << size_log2) | y);
    if (size_log2 == 2'd0)
      return 6'd0;
    if (size_log2 == 2'd1)
      return INVERSE2[{y, x}];
    if (size_log2 == 2'd2)
      return INVERSE4[{y, x}];
    return INVERSE8[{y, x}];
  endfunction

  // Significance context of coefficient n, as a context address
  function automatic logic [10:0] sig_address(input seq_t s, input logic [3:0] n);
    logic [3:0] position;
    logic [1:0] xp;
    logic [1:0] yp;
    logic [3:0] pattern;
    logic [6:0] word;
    position = scan4(s.scan, n);
    xp = position[1:0];
    yp = position[3:2];
    if (s.log2 == 3'd2)
      return {s.chroma ? 7'd18 : 7'd14, SIG_4X4[{yp, xp}]};
    if (s.sub_x == 3'd0 && s.sub_y == 3'd0 && xp == 2'd0 && yp == 2'd0)
      return {s.chroma ? 7'd18 : 7'd14, 4'd0};
    case (s.prev_csbf)
      2'd0: pattern = (3'(xp) + 3'(yp) == 3'd0) ? 4'd2 : ((3'(xp) + 3'(yp) < 3'd3) ? 4'd1 : 4'd0);
      2'd1: pattern = (yp == 2'd0) ? 4'd2 : ((yp == 2'd1) ? 4'd1 : 4'd0);
      2'd2: pattern = (xp == 2'd0) ? 4'd2 : ((xp == 2'd1) ? 4'd1 : 4'd0);
      default: pattern = 4'd2;
    endcase
    if (s.chroma) begin
      word = 7'd19;
      if (s.log2 != 3'd3)
        pattern = pattern + 4'd3;
    end else begin
      word = (s.log2 != 3'd3) ? 7'd17 : ((s.scan == 2'd0) ? 7'd15 : 7'd16);
      if (s.sub_x != 3'd0 || s.sub_y != 3'd0)
        pattern = pattern + 4'd3;
    end
    return {word, pattern};
  endfunction

  // Highest set bit below position n (n = 16 searches all)
  function automatic logic [4:0] highest_below(input logic [15:0] mask, input logic [4:0] n);
    logic [4:0] result;
    result = 5'd16;
    for (int k = 0; k < 16; k++) begin
      if (mask[k] && 5'(k) < n)
        result = 5'(k);
    end
    return result;
  endfunction

  function automatic logic [3:0] lowest_set(input logic [15:0] mask);
    logic [3:0] result;
    result = 4'd0;
    for (int k = 15; k >= 0; k--) begin
      if (mask[k])
        result = 4'(k);
    end
    return result;
  endfunction

  function automatic logic [4:0] count_ones(input logic [15:0] mask);
    logic [4:0] result;
    result = '0;
    for (int k = 0; k < 16; k++)
      result = result + 5'(mask[k]);
    return result;
  endfunction

  // CONTEXT OF THE REGULAR BIN A STATE DECODES
  function automatic logic [11:0] state_context(input seq_t s);
    logic [2:0] bx;
    logic [2:0] by;
    logic [10:0] address;
    logic regular;
    logic [2:0] log2;
    logic [3:0] offset;
    logic [2:0] shift;
    logic [4:0] k;
    bx = even_bits({2'd0, s.cq_z});
    by = odd_bits({2'd0, s.cq_z});
    regular = 1'b1;
    address = '0;
    k = '0;
    if (s.chroma) begin
      offset = 4'd15;
      shift = s.log2 - 3'd2;
    end else begin
      offset = 4'(3 * (s.log2 - 3'd2) + ((s.log2 - 3'd1) >> 2));
      shift = (s.log2 + 3'd1) >> 2;
    end
    log2 = s.tu_log2;
    case (s.state)
      CQ_SPLIT: begin
        if ((bx != 3'd0 || s.left_ctu) && s.left_depth[by] > s.cq_depth)
          k = k + 5'd1;
        if ((by != 3'd0 || s.above_ctu) && s.above_depth[bx] > s.cq_depth)
          k = k + 5'd1;
        address = at(CTX_SPLIT_CU, k);
      end
      CU_TRANSQUANT_BYPASS: address = at(CTX_TRANSQUANT_BYPASS, 5'd0);
      CU_SKIP: begin
        if ((bx != 3'd0 || s.left_ctu) && s.left_skip[by])
          k = k + 5'd1;
        if ((by != 3'd0 || s.above_ctu) && s.above_skip[bx])
          k = k + 5'd1;
        address = at(CTX_CU_SKIP, k);
      end
      CU_PRED_MODE: address = at(CTX_PRED_MODE, 5'd0);
      PART_FIRST: address = at(CTX_PART_MODE, 5'd0);
      PART_SECOND: address = at(CTX_PART_MODE, 5'd1);
      PART_THIRD: address = at(CTX_PART_MODE, 5'd2);
      PART_AMP: address = at(CTX_PART_MODE, 5'd3);
      MERGE_FLAG: address = at(CTX_MERGE_FLAG, 5'd0);
      MERGE_FIRST: address = at(CTX_MERGE_IDX, 5'd0);
      REF_FIRST: address = at(CTX_REF_IDX, 5'd0);
      REF_SECOND: address = at(CTX_REF_IDX, 5'd1);
      MVD_GREATER0: address = at(CTX_MVD_GREATER0, 5'd0);
      MVD_GREATER1: address = at(CTX_MVD_GREATER1, 5'd0);
      MVP_FLAG: address = at(CTX_MVP_FLAG, 5'd0);
      PREV_INTRA: address = at(CTX_PREV_INTRA, 5'd0);
      CHROMA_FIRST: address = at(CTX_INTRA_CHROMA, 5'd0);
      ROOT_CBF: address = at(CTX_ROOT_CBF, 5'd0);
      TT_SPLIT: address = at(CTX_SPLIT_TRANSFORM, 5'(3'd5 - log2));
      TT_CBF_CB: address = at(CTX_CBF_CHROMA, 5'(s.tt_depth));
      TT_CBF_CR: address = at(CTX_CBF_CHROMA, 5'(s.tt_depth));
      TT_CBF_LUMA: address = at(CTX_CBF_LUMA, 5'(s.tt_depth == 3'd0));
      QP_PREFIX: address = at(CTX_CU_QP_DELTA, 5'(s.value != 5'd0));
      TRANSFORM_SKIP: address = at(CTX_TRANSFORM_SKIP, 5'(s.chroma));
      LAST_X_PREFIX: address = at(CTX_LAST_X, 5'(offset) + 5'(s.prefix_x >> shift));
      LAST_Y_PREFIX: address = at(CTX_LAST_Y, 5'(offset) + 5'(s.prefix_y >> shift));
      SUB_CODED: address = at(CTX_CODED_SUB_BLOCK, (s.chroma ? 5'd2 : 5'd0) + 5'(s.prev_csbf != 2'd0));
      SIG_FLAG: address = sig_address(s, s.n);
      GREATER1: address = at(CTX_GREATER1, 5'({s.ctx_set, s.greater1_ctx}) + (s.chroma ? 5'd16 : 5'd0));
      GREATER2: address = at(CTX_GREATER2, 5'(s.ctx_set) + (s.chroma ? 5'd4 : 5'd0));
      default: regular = 1'b0;
    endcase
    return {regular, address};
  endfunction

  // MOST PROBABLE MODES AND THE MODE OF A PREDICTION UNIT
  // Neighbouring modes of prediction unit pu: from outside the CU as captured, or from the modes
  // already set inside it.
  function automatic logic [11:0] neighbour_modes(input seq_t s, input logic [3:0][5:0] outside);
    case (s.pu)
      2'd0: return {outside[0], outside[1]};
      2'd1: return {s.pu_mode[0], outside[2]};
      2'd2: return {outside[3], s.pu_mode[0]};
      default: return {s.pu_mode[2], s.pu_mode[1]};
    endcase
  endfunction

  // The same, read from the mode arrays at the unit's own position
  function automatic logic [11:0] neighbour_modes_at(input seq_t s);
    logic [3:0] px;
    logic [3:0] py;
    logic [5:0] a;
    logic [5:0] b;
    px = {even_bits({2'd0, s.cq_z}), 1'b0} + ((s.part == PART_NXN && s.pu[0]) ? cu_units_of(s) : 4'd0);
    py = {odd_bits({2'd0, s.cq_z}), 1'b0} + ((s.part == PART_NXN && s.pu[1]) ? cu_units_of(s) : 4'd0);
    a = (px != 4'd0 || s.left_ctu) ? s.left_mode[py] : 6'd1;
    b = (py != 4'd0) ? s.above_mode[px] : 6'd1;
    return {a, b};
  endfunction

  function automatic logic [2:0][5:0] mpm_candidates(input logic [11:0] neighbours);
    logic [5:0] a;
    logic [5:0] b;
    logic [2:0][5:0] candidate;
    a = neighbours[11:6];
    b = neighbours[5:0];
    if (a == b) begin
      if (a < 6'd2)
        candidate = {6'd26, 6'd1, 6'd0};
      else
        candidate = {6'd2 + 6'((a - 6'd2 + 6'd1) % 6'd32), 6'd2 + 6'((a + 6'd29) % 6'd32), a};
    end else begin
      candidate[0] = a;
      candidate[1] = b;
      if (a != 6'd0 && b != 6'd0)
        candidate[2] = 6'd0;
      else if (a != 6'd1 && b != 6'd1)
        candidate[2] = 6'd1;
      else
        candidate[2] = 6'd26;
    end
    return candidate;
  endfunction

  // The candidates are distinct, so each one's rank comes from three parallel compares, and the
  // steps of clause 8.4.2 reduce to compares of the code against the candidates less their ranks.
  function automatic logic [2:0][5:0] rem_thresholds(input logic [2:0][5:0] candidate);
    logic less01;
    logic less02;
    logic less12;
    logic [2:0][1:0] rank;
    logic [2:0][5:0] threshold;
    less01 = candidate[0] < candidate[1];
    less02 = candidate[0] < candidate[2];
    less12 = candidate[1] < candidate[2];
    rank[0] = 2'(!less01) + 2'(!less02);
    rank[1] = 2'(less01) + 2'(!less12);
    rank[2] = 2'(less02) + 2'(less12);
    for (int k = 0; k < 3; k++)
      threshold[k] = candidate[k] - 6'(rank[k]);
    return threshold;
  endfunction

  function automatic logic [5:0] rem_mode(input logic [2:0][5:0] threshold, input logic [4:0] code);
    logic [5:0] mode;
    mode = {1'b0, code};
    for (int k = 0; k < 3; k++) begin
      if ({1'b0, code} >= threshold[k])
        mode = mode + 6'd1;
    end
    return mode;
  endfunction

  function automatic seq_t set_pu_mode(input seq_t s, input logic [5:0] mode);
    seq_t r;
    logic [3:0] px;
    logic [3:0] py;
    logic [4:0] size;
    r = s;
    size = {cu_units_of(s), 1'b0};
    if (s.part == PART_NXN)
      size = {1'b0, cu_units_of(s)};
    px = {even_bits({2'd0, s.cq_z}), 1'b0} + ((s.part == PART_NXN && s.pu[0]) ? cu_units_of(s) : 4'd0);
    py = {odd_bits({2'd0, s.cq_z}), 1'b0} + ((s.part == PART_NXN && s.pu[1]) ? cu_units_of(s) : 4'd0);
    for (int k = 0; k < 16; k++) begin
      if (5'(k) >= 5'(px) && 5'(k) < 5'(px) + size)
        r.above_mode[k] = mode;
      if (5'(k) >= 5'(py) && 5'(k) < 5'(py) + size)
        r.left_mode[k] = mode;
    end
    r.pu_mode[s.pu] = mode;
    return r;
  endfunction

  // INTRA MODE CHOICES
  // Each mode that the bins of this step can name is derived from the registered state, so the
  // run only selects among them. The step's advance reads these for its own state.
  (* keep *) logic [2:0][5:0] mpm_choice;
  (* keep *) logic [1:0][5:0] rem_choice;

  // The modes around the CU are captured while its prev_intra_luma_pred_flag bins decode, before
  // any mode inside it is set: left of units 0 and 2, above units 0 and 1.
  logic [3:0][5:0] outside_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      outside_q <= '0;
    end else if (s_q.state == PREV_INTRA) begin
      logic [3:0] px;
      logic [3:0] py;
      px = {even_bits({2'd0, s_q.cq_z}), 1'b0};
      py = {odd_bits({2'd0, s_q.cq_z}), 1'b0};
      outside_q[0] <= (px != 4'd0 || s_q.left_ctu) ? s_q.left_mode[py] : 6'd1;
      outside_q[1] <= (py != 4'd0) ? s_q.above_mode[px] : 6'd1;
      outside_q[2] <= (py != 4'd0) ? s_q.above_mode[px + s_q.cu_units] : 6'd1;
      outside_q[3] <= (px != 4'd0 || s_q.left_ctu) ? s_q.left_mode[py + s_q.cu_units] : 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && (s_q.state == MPM_INDEX || s_q.state == REM_MODE))
      assert (neighbour_modes(s_q, outside_q) == neighbour_modes_at(s_q))
        else $error("captured neighbour modes differ from the mode arrays");
  end

  // The thresholds are registered in the first step of rem_intra_luma_pred_mode, which leaves the
  // prediction unit and its neighbours as they are, and are read in the second.
  logic [2:0][5:0] rem_threshold_q;

  always_ff @(posedge clk) begin
    if (rst)
      rem_threshold_q <= '0;
    else
      rem_threshold_q <= rem_thresholds(mpm_candidates(neighbour_modes(s_q, outside_q)));
  end

  always_ff @(posedge clk) begin
    if (!rst && s_q.state == REM_MODE && s_q.rem_started)
      assert (rem_threshold_q == rem_thresholds(mpm_candidates(neighbour_modes(s_q, outside_q))))
        else $error("mode thresholds taken from another prediction unit");
  end

  always_comb begin
    mpm_choice = mpm_candidates(neighbour_modes(s_q, outside_q));
    for (int k = 0; k < 2; k++)
      rem_choice[k] = rem_mode(rem_threshold_q, {s_q.value[3:0], 1'(k)});
  end

  // TRANSITIONS SHARED BY SEVERAL STATES
  function automatic logic [2:0] pu_count(input logic [2:0] part);
    if (part == PART_2NX2N)
      return 3'd1;
    if (part == PART_NXN)
      return 3'd4;
    return 3'd2;
  endfunction

  function automatic seq_t fail(input seq_t s, input logic [3:0] cause, input logic [7:0] id);
    seq_t r;
    r = s;
    r.state = FAILED;
    r.cause = cause;
    r.id = id;
    return r;
  endfunction

  function automatic seq_t start_tree(input seq_t s);
    seq_t r;
    r = s;
    r.state = TT_NODE;
    r.tt_z = '0;
    r.tt_depth = '0;
    r.tu_log2 = s.cu_log2;
    r.cbf_cb = '0;
    r.cbf_cr = '0;
    return r;
  endfunction

  function automatic seq_t after_pu(input seq_t s);
    seq_t r;
    r = s;
    if (3'(s.pu) + 3'd1 < pu_count(s.part)) begin
      r.pu = s.pu + 2'd1;
      r.state = MERGE_FLAG;
    end else if (s.part == PART_2NX2N && s.merge_first) begin
      r = start_tree(s);
    end else begin
      r.state = ROOT_CBF;
    end
    return r;
  endfunction

  function automatic seq_t after_merge(input seq_t s);
    if (s.cu_skip) begin
      seq_t r;
      r = s;
      r.state = CU_END;
      return r;
    end
    return after_pu(s);
  endfunction

  function automatic seq_t start_merge(input seq_t s);
    seq_t r;
    r = s;
    r.value = '0;
    if (job.desc.max_merge_cand > 3'd1)
      r.state = MERGE_FIRST;
    else
      r = after_merge(s);
    return r;
  endfunction

  function automatic seq_t start_inter(input seq_t s);
    seq_t r;
    r = s;
    r.pu = '0;
    r.merge_first = 1'b0;
    r.state = MERGE_FLAG;
    return r;
  endfunction

  function automatic seq_t start_intra(input seq_t s);
    seq_t r;
    r = s;
    r.pu = '0;
    r.prev_flags = '0;
    r.state = PREV_INTRA;
    return r;
  endfunction

  function automatic seq_t after_pred_mode(input seq_t s);
    seq_t r;
    r = s;
    if (!s.cu_intra || cu_log2_of(s) == job.desc.min_cb_log2) begin
      r.state = PART_FIRST;
    end else begin
      r.part = PART_2NX2N;
      r = start_intra(r);
    end
    return r;
  endfunction

  function automatic seq_t start_mvd(input seq_t s);
    seq_t r;
    r = s;
    r.mvd_component = 1'b0;
    r.mvd_greater0 = '0;
    r.mvd_greater1 = '0;
    r.state = MVD_GREATER0;
    return r;
  endfunction

  // Next mvd component after component c is finished
  function automatic seq_t mvd_next(input seq_t s, input logic from_component);
    seq_t r;
    r = s;
    r.state = MVP_FLAG;
    if (from_component == 1'b0 && s.mvd_greater0[1]) begin
      r.mvd_component = 1'b1;
      r.magnitude = 24'd1;
      if (s.mvd_greater1[1]) begin
        r.state = EG_PREFIX;
        r.eg_owner = EG_MVD;
        r.eg_k = 5'd1;
        r.eg_ones = '0;
        r.eg_value = 24'd0;
      end else begin
        r.state = MVD_SIGN;
      end
    end
    return r;
  endfunction

  function automatic seq_t mvd_after_greater(input seq_t s);
    seq_t r;
    r = s;
    if (s.mvd_greater0[0]) begin
      r.mvd_component = 1'b0;
      r.magnitude = 24'd1;
      if (s.mvd_greater1[0]) begin
        r.state = EG_PREFIX;
        r.eg_owner = EG_MVD;
        r.eg_k = 5'd1;
        r.eg_ones = '0;
        r.eg_value = 24'd0;
      end else begin
        r.state = MVD_SIGN;
      end
    end else begin
      r = mvd_next(s, 1'b0);
    end
    return r;
  endfunction

  // Leaf of the transform tree after cbf_luma
  function automatic seq_t next_residual(input seq_t s);
    seq_t r;
    logic [2:0] tu_log2;
    r = s;
    tu_log2 = s.tu_log2;
    if (s.todo[0]) begin
      r.todo[0] = 1'b0;
      r.log2 = tu_log2;
      r.chroma = 1'b0;
      r = res_setup(r);
    end else if (s.todo[1]) begin
      r.todo[1] = 1'b0;
      r.log2 = (tu_log2 == 3'd2) ? 3'd2 : tu_log2 - 3'd1;
      r.chroma = 1'b1;
      r = res_setup(r);
    end else if (s.todo[2]) begin
      r.todo[2] = 1'b0;
      r.log2 = (tu_log2 == 3'd2) ? 3'd2 : tu_log2 - 3'd1;
      r.chroma = 1'b1;
      r = res_setup(r);
    end else begin
      r = tree_next(s);
    end
    return r;
  endfunction

  function automatic seq_t tree_next(input seq_t s);
    seq_t r;
    logic [2:0] max_depth;
    logic [8:0] z;
    r = s;
    max_depth = cu_log2_of(s) - 3'd2;
    z = s.tt_z + (9'd1 << (2 * (s.tu_log2 - 3'd2)));
    r.tt_z = z;
    if (z[4'(2 * max_depth)]) begin
      r.state = CU_END;
    end else begin
      r.tt_depth = aligned_depth(z, s.tt_depth, max_depth);
      r.tu_log2 = aligned_log2(z, s.tu_log2, 3'd2);
      r.state = TT_NODE;
    end
    return r;
  endfunction

  function automatic seq_t leaf_body(input seq_t s);
    seq_t r;
    logic cb;
    logic cr;
    logic [2:0] tu_log2;
    r = s;
    tu_log2 = s.tu_log2;
    cb = s.cbf_cb[s.tt_depth];
    cr = s.cbf_cr[s.tt_depth];
    r.todo = {cr, cb, s.cbf_luma};
    if (tu_log2 == 3'd2 && s.tt_z[1:0] != 2'd3)
      r.todo[2:1] = 2'b00;
    if ((s.cbf_luma || cb || cr) && job.desc.cu_qp_delta && !s.qp_coded) begin
      r.state = QP_PREFIX;
      r.value = '0;
      return r;
    end
    return next_residual(r);
  endfunction

  function automatic seq_t after_chroma_cbf(input seq_t s);
    seq_t r;
    r = s;
    if (s.tt_split) begin
      r.tt_depth = s.tt_depth + 3'd1;
      r.tu_log2 = s.tu_log2 - 3'd1;
      r.state = TT_NODE;
    end else if (s.cu_intra || s.tt_depth != 3'd0 || s.cbf_cb[s.tt_depth] || s.cbf_cr[s.tt_depth]) begin
      r.state = TT_CBF_LUMA;
    end else begin
      r.cbf_luma = 1'b1;
      r = leaf_body(r);
    end
    return r;
  endfunction

  function automatic seq_t chroma_cbf_stage(input seq_t s);
    seq_t r;
    logic [2:0] tu_log2;
    logic parent_cb;
    logic parent_cr;
    r = s;
    tu_log2 = s.tu_log2;
    parent_cb = (s.tt_depth == 3'd0) ? 1'b1 : s.cbf_cb[s.tt_depth - 3'd1];
    parent_cr = (s.tt_depth == 3'd0) ? 1'b1 : s.cbf_cr[s.tt_depth - 3'd1];
    if (tu_log2 > 3'd2) begin
      r.cbf_cb[s.tt_depth] = 1'b0;
      r.cbf_cr[s.tt_depth] = 1'b0;
      if (parent_cb) begin
        r.state = TT_CBF_CB;
        return r;
      end
      if (parent_cr) begin
        r.state = TT_CBF_CR;
        return r;
      end
    end else begin
      r.cbf_cb[s.tt_depth] = parent_cb;
      r.cbf_cr[s.tt_depth] = parent_cr;
    end
    return after_chroma_cbf(r);
  endfunction

  // Sub-block set-up, done in the step that ends the previous sub-block
  function automatic seq_t sub_setup(input seq_t s);
    seq_t r;
    logic [5:0] position;
    logic [3:0] size;
    logic right;
    logic below;
    r = s;
    size = 4'd1 << (s.log2 - 3'd2);
    position = scan_sub(s.scan, 2'(s.log2 - 3'd2), s.sub);
    r.sub_x = position[2:0];
    r.sub_y = position[5:3];
    right = (4'(position[2:0]) + 4'd1 < size) ? s.csbf[{position[5:3], 3'(position[2:0] + 3'd1)}] : 1'b0;
    below = (4'(position[5:3]) + 4'd1 < size) ? s.csbf[{3'(position[5:3] + 3'd1), position[2:0]}] : 1'b0;
    r.prev_csbf = {below, right};
    if (s.sub != 6'd0 && s.sub != s.last_sub) begin
      r.state = SUB_CODED;
    end else begin
      r.csbf[position] = 1'b1;
      r.infer_dc = 1'b0;
      r.sig = '0;
      r.n = 4'd15;
      r.state = SIG_FLAG;
    end
    return r;
  endfunction

  // Residual block set-up, done in the step that chooses the block
  function automatic seq_t res_setup(input seq_t s);
    seq_t r;
    logic [5:0] code;
    logic [3:0] units;
    r = s;
    units = cu_units_of(s);
    r.scan = 2'd0;
    if (s.cu_intra && (s.log2 == 3'd2 || (s.log2 == 3'd3 && !s.chroma))) begin
      code = s.pu_mode[0];
      if (s.part == PART_NXN)
        code = s.pu_mode[{odd_bits4(s.tt_z) >= units, even_bits4(s.tt_z) >= units}];
      if (s.chroma)
        code = s.chroma_mode;
      if (code >= 6'd6 && code <= 6'd14)
        r.scan = 2'd2;
      else if (code >= 6'd22 && code <= 6'd30)
        r.scan = 2'd1;
    end
    r.prefix_x = '0;
    r.prefix_y = '0;
    r.csbf = '0;
    r.previous_valid = 1'b0;
    if (job.desc.transform_skip && !s.cu_bypass && s.log2 == 3'd2)
      r.state = TRANSFORM_SKIP;
    else
      r.state = LAST_X_PREFIX;
    return r;
  endfunction

  // Sub-block and residual ends
  function automatic seq_t sub_next(input seq_t s);
    seq_t r;
    r = s;
    if (s.sub == 6'd0) begin
      r = next_residual(s);
    end else begin
      r.sub = s.sub - 6'd1;
      r = sub_setup(r);
    end
    return r;
  endfunction

  function automatic seq_t start_levels(input seq_t s);
    seq_t r;
    logic [15:0] need;
    logic [4:0] first;
    logic parity;
    r = s;
    need = '0;
    parity = 1'b0;
    for (int k = 0; k < 16; k++) begin
      if (s.sig[k]) begin
        if (!s.decoded1[k])
          need[k] = 1'b1;
        else if (s.greater1[k] && (!(s.first_valid && s.first_greater1 == 4'(k)) || s.greater2))
          need[k] = 1'b1;
        else
          parity = parity ^ ~(s.greater1[k]);
      end
    end
    r.need = need;
    r.parity = parity;
    r.rice = '0;
    first = highest_below(need, 5'd16);
    if (first == 5'd16) begin
      r = sub_next(r);
    end else begin
      r.n = first[3:0];
      r.level_ones = '0;
      r.state = LEVEL_PREFIX;
    end
    return r;
  endfunction

  function automatic seq_t start_signs(input seq_t s);
    seq_t r;
    logic [3:0] lowest;
    logic [4:0] highest;
    r = s;
    lowest = lowest_set(s.sig);
    highest = highest_below(s.sig, 5'd16);
    r.hidden = job.desc.sign_hiding && !s.cu_bypass && (highest - 5'(lowest) > 5'd3);
    r.signs_left = count_ones(s.sig) - 5'(r.hidden);
    r.signs_done = '0;
    r.signs = '0;
    r.state = SIGNS;
    return r;
  endfunction

  function automatic seq_t greater1_from(input seq_t s, input logic [3:0] first, input logic first_sub);
    seq_t r;
    r = s;
    r.greater1 = '0;
    r.decoded1 = '0;
    r.first_valid = 1'b0;
    r.greater2 = 1'b0;
    r.ctx_set = (first_sub || s.chroma) ? 2'd0 : 2'd2;
    if (s.previous_valid && s.previous_zero)
      r.ctx_set = r.ctx_set + 2'd1;
    r.greater1_ctx = 2'd1;
    r.n = first;
    r.state = GREATER1;
    return r;
  endfunction

  function automatic seq_t start_greater1(input seq_t s);
    seq_t r;
    logic [4:0] first;
    r = s;
    first = highest_below(s.sig, 5'd16);
    if (first == 5'd16) begin
      r.greater1 = '0;
      r.decoded1 = '0;
      r.first_valid = 1'b0;
      r.greater2 = 1'b0;
      r = sub_next(r);
    end else begin
      r = greater1_from(s, first[3:0], s.sub == 6'd0);
    end
    return r;
  endfunction

  function automatic seq_t sig_after(input seq_t s, input logic [3:0] n);
    seq_t r;
    r = s;
    if (n == 4'd0) begin
      r = start_greater1(s);
    end else if (n == 4'd1 && s.infer_dc) begin
      r.sig[0] = 1'b1;
      r = start_greater1(r);
    end else begin
      r.n = n - 4'd1;
      r.state = SIG_FLAG;
    end
    return r;
  endfunction

  function automatic seq_t start_sig(input seq_t s);
    seq_t r;
    r = s;
    r.sig = '0;
    if (s.sub == s.last_sub) begin
      r = start_last_sub(s, s.sub == 6'd0);
    end else begin
      r.n = 4'd15;
      r.state = SIG_FLAG;
    end
    return r;
  endfunction

  // Only the last coefficient is known in the last sub-block, so its first greater1 flag is
  // found without a search.
  function automatic seq_t start_last_sub(input seq_t s, input logic first_sub);
    seq_t r;
    r = s;
    r.sig = '0;
    r.sig[s.last_pos] = 1'b1;
    r.infer_dc = 1'b0;
    if (s.last_pos == 4'd0) begin
      r = greater1_from(r, 4'd0, first_sub);
    end else begin
      r.n = s.last_pos - 4'd1;
      r.state = SIG_FLAG;
    end
    return r;
  endfunction

  // Ends of the exp-Golomb and level binarizations
  // A level arrives as its growth and parity flags, formed from registers and at most four run
  // bits, so a late run only selects among outcomes prepared from the state.
  function automatic logic [1:0] level_base(input seq_t s);
    return 2'd1 + 2'(s.greater1[s.n]) + 2'(s.first_valid && s.first_greater1 == s.n && s.greater2);
  endfunction

  function automatic seq_t level_done(input seq_t s, input logic grow, input logic odd);
    seq_t r;
    logic [4:0] next;
    r = s;
    if (grow && s.rice < 3'd4)
      r.rice = s.rice + 3'd1;
    r.parity = s.parity ^ odd;
    next = highest_below(s.need, 5'(s.n));
    if (next == 5'd16) begin
      r = sub_next(r);
    end else begin
      r.n = next[3:0];
      r.level_ones = '0;
      r.state = LEVEL_PREFIX;
    end
    return r;
  endfunction

  // The end of a level is formed from the registered state, and the run only corrects the fields
  // that depend on its bins. What follows the level reads none of these fields.
  seq_t level_end;
  logic level_more;

  assign level_end = level_done(s_q, 1'b0, 1'b0);
  assign level_more = highest_below(s_q.need, 5'(s_q.n)) != 5'd16;

  function automatic seq_t finish_level(input seq_t s, input logic grow, input logic odd);
    seq_t r;
    r = level_end;
    if (grow && s_q.rice < 3'd4)
      r.rice = s_q.rice + 3'd1;
    r.parity = s_q.parity ^ odd;
    r.level_ones = level_more ? 3'd0 : s.level_ones;
    r.magnitude = s.magnitude;
    r.eg_owner = s.eg_owner;
    r.eg_k = s.eg_k;
    r.eg_ones = s.eg_ones;
    r.eg_left = s.eg_left;
    r.eg_value = s.eg_value;
    r.negative = s.negative;
    r.sign_hidden = s.sign_hidden;
    r.level_check = s.level_check;
    return r;
  endfunction

  // A sub-block coded as empty moves on from the registered state alone. Its own flag is still
  // clear there, as the step leaves it.
  seq_t skipped_sub;

  always_comb begin
    seq_t empty;
    empty = s_q;
    empty.infer_dc = 1'b1;
    empty.level_check = 1'b0;
    skipped_sub = sub_next(empty);
  end

  always_ff @(posedge clk) begin
    if (!rst && s_q.state == SUB_CODED)
      assert (!s_q.csbf[{s_q.sub_y, s_q.sub_x}])
        else $error("coded_sub_block_flag set before it is decoded");
  end

  function automatic seq_t qp_done(input seq_t s, input logic [23:0] magnitude, input logic nonzero);
    seq_t r;
    r = s;
    r.magnitude = magnitude;
    r.qp_coded = 1'b1;
    if (nonzero) begin
      r.state = QP_SIGN;
    end else begin
      r = next_residual(r);
    end
    return r;
  endfunction

  // First n bins of a bypass run, first bin highest
  function automatic logic [3:0] run_of(input logic [3:0] run, input logic [2:0] n);
    logic [3:0] value;
    value = '0;
    for (int k = 0; k < 4; k++) begin
      if (3'(k) < n)
        value = {value[2:0], run[k]};
    end
    return value;
  endfunction

  // Carry select on the last four bits, so the late run meets a short adder and a select.
  function automatic logic [23:0] add_tail(input logic [23:0] prior, input logic [3:0] tail);
    logic [4:0] low;
    logic [19:0] high_next;
    low = 5'(prior[3:0]) + 5'(tail);
    high_next = prior[23:4] + 20'd1;
    return {low[4] ? high_next : prior[23:4], low[3:0]};
  endfunction

  // The value is prior + tail, where prior comes from registers and tail is the last run. A level
  // includes its base here, and is checked against the limit in the next cycle.
  function automatic seq_t eg_done(input seq_t s, input logic [23:0] value, input logic [23:0] prior,
                                   input logic [3:0] tail);
    seq_t r;
    r = s;
    case (s.eg_owner)
      EG_MVD: begin
        r.magnitude = value;
        r.state = MVD_SIGN;
      end
      // The exp-Golomb part of a QP delta starts at 5, so the value always has a sign bin.
      EG_QP: r = qp_done(s, value, 1'b1);
      default: begin
        // An escaped level is at least 4 << rice, above the threshold of 3 << rice, so the Rice
        // parameter always grows after it.
        r = finish_level(s, 1'b1, prior[0] ^ tail[0]);
        r.level_check = 1'b1;
      end
    endcase
    return r;
  endfunction

  // ADVANCE BY ONE STEP
  // The bin value is an argument, so the candidates of both outcomes come from the same code.
  function automatic seq_t advance(input seq_t s, input logic b, input logic [3:0] run_bins, input logic [2:0] run_done);
    seq_t r;
    logic [2:0] bx;
    logic [2:0] by;
    logic [3:0] units;
    logic [2:0] log2;
    logic [2:0] tu_log2;
    logic [4:0] ones;
    logic last_run_bin;
    logic [2:0] eg_count;
    logic [2:0] suffix_count;
    logic [2:0] signs_count;
    logic [2:0] max_depth;
    logic [6:0] z;
    logic [3:0] offset;
    logic [5:0] code;
    logic [5:0] mode;
    logic [4:0] c_max;
    logic [4:0] small_level;
    logic [8:0] suffix_level;
    logic [1:0] base;
    logic [3:0] tail;
    logic [23:0] prior;
    r = s;
    r.level_check = 1'b0;
    bx = even_bits({2'd0, s.cq_z});
    by = odd_bits({2'd0, s.cq_z});
    log2 = cu_log2_of(s);
    units = cu_units_of(s);
    tu_log2 = s.tu_log2;
    last_run_bin = run_bins[2'(run_done - 3'd1)];
    ones = 5'(run_done) - 5'(!last_run_bin);
    eg_count = (s.eg_left > 5'd4) ? 3'd4 : 3'(s.eg_left);
    suffix_count = (s.suffix_left > 3'd4) ? 3'd4 : s.suffix_left;
    signs_count = (s.signs_left > 5'd4) ? 3'd4 : 3'(s.signs_left);
    case (s.state)
      // Restoring division of the first address by the width, one quotient bit a step
      LOCATE: begin
        r.divisor = s.divisor >> 1;
        if (s.locate >= s.divisor) begin
          r.locate = s.locate - s.divisor;
          r.y_ctb = s.y_ctb | (8'd1 << s.locate_bit);
        end
        r.locate_bit = s.locate_bit - 3'd1;
        if (s.locate_bit == 3'd0) begin
          r.x_ctb = r.locate[7:0];
          r.state = CTU_START;
        end
      end

      CTU_START: begin
        if (!job.line_owner && s.y_ctb != 8'd0 && s.addr - 16'(width) >= job.desc.slice_addr) begin
          r.state = FINISHED;
          r.result = 2'd2;
        end else if (s.first_ctu && left_restore && !s.left_loaded) begin
          r.state = LEFT_READ;
        end else if (job.line_owner && (s.first_ctu || (s.x_ctb & 8'(column_mask)) == 8'd0)) begin
          r.state = LINE_READ;
        end else begin
          r.state = CTU_SETUP;
        end
      end

      LEFT_READ: r.state = LEFT_WAIT;

      LEFT_WAIT: begin
        r.left_depth = line_rdata[15:0];
        r.left_skip = line_rdata[23:16];
        r.left_mode = line_rdata[119:24];
        r.left_loaded = 1'b1;
        r.state = CTU_START;
      end

      LINE_READ: r.state = LINE_WAIT;

      LINE_WAIT: begin
        r.state = CTU_SETUP;
        for (int k = 0; k < 8; k++)
          r.line_entries[k] = line_rdata[3 * k +: 3];
        if (s.first_ctu || (s.x_ctb & 8'(column_mask)) == 8'd0)
          r.line_written = '0;
      end

      CTU_SETUP: begin
        r.above_ctu = s.y_ctb != 8'd0 && s.addr - 16'(width) >= job.desc.slice_addr;
        r.left_ctu = s.x_ctb != 8'd0 && s.addr - 16'd1 >= job.desc.slice_addr;
        offset = 4'((s.x_ctb << ctb_depth) & 8'd7);
        for (int k = 0; k < 8; k++) begin
          r.above_depth[k] = s.line_entries[3'(4'(k) + offset)][1:0];
          r.above_skip[k] = s.line_entries[3'(4'(k) + offset)][2];
          r.above_mode[2 * k] = 6'd1;
          r.above_mode[2 * k + 1] = 6'd1;
        end
        if (!r.left_ctu || (s.first_ctu && !s.left_loaded)) begin
          r.left_depth = '0;
          r.left_skip = '0;
          for (int k = 0; k < 16; k++)
            r.left_mode[k] = 6'd1;
        end
        r.cq_z = '0;
        r = set_cq_depth(r, 2'd0);
        r.state = CQ_NODE;
      end

      // Picture-edge nodes and inferred splits take a step of their own.
      CQ_NODE: begin
        if (job.desc.cu_qp_delta && log2 >= min_qg_log2)
          r.qp_coded = 1'b0;
        if (4'(bx) >= ctu_width_units(s) || 4'(by) >= ctu_height_units(s)) begin
          max_depth = 3'(ctb_depth);
          z = s.cq_z + 7'(9'd1 << (2 * (max_depth - 3'(s.cq_depth))));
          r.cq_z = z;
          if (z == 7'(9'd1 << (2 * max_depth)))
            r.state = END_FLAG;
          else
            r = set_cq_size(r, {2'd0, z}, max_depth);
        end else if (4'(bx) + units > ctu_width_units(s) || 4'(by) + units > ctu_height_units(s)) begin
          if (log2 > job.desc.min_cb_log2 && log2 > 3'd3)
            r = set_cq_depth(r, s.cq_depth + 2'd1);
          else
            r = start_cu(r);
        end else if (log2 > job.desc.min_cb_log2) begin
          r.state = CQ_SPLIT;
        end else begin
          r = start_cu(r);
        end
      end

      CQ_SPLIT: begin
        if (b) begin
          r.cq_depth = s.cq_depth + 2'd1;
          r.cu_log2 = s.cu_log2 - 3'd1;
          r.cu_units = s.cu_units >> 1;
          r.state = CQ_NODE;
          if (job.desc.cu_qp_delta && log2 - 3'd1 >= min_qg_log2)
            r.qp_coded = 1'b0;
          if (log2 - 3'd1 > job.desc.min_cb_log2)
            r.state = CQ_SPLIT;
          else
            r = start_cu(r);
        end else begin
          r = start_cu(s);
        end
      end

      CU_TRANSQUANT_BYPASS: begin
        r.cu_bypass = b;
        if (p_slice)
          r.state = CU_SKIP;
        else
          r = after_pred_mode(r);
      end

      CU_SKIP: begin
        r.cu_skip = b;
        if (b) begin
          r.cu_intra = 1'b0;
          r = start_merge(r);
        end else begin
          r.state = CU_PRED_MODE;
        end
      end

      CU_PRED_MODE: begin
        r.cu_intra = b;
        r = after_pred_mode(r);
      end

      PART_FIRST: begin
        if (b) begin
          r.part = PART_2NX2N;
          r = s.cu_intra ? start_intra(r) : start_inter(r);
        end else if (s.cu_intra) begin
          r.part = PART_NXN;
          r = start_intra(r);
        end else begin
          r.state = PART_SECOND;
        end
      end

      PART_SECOND: begin
        r.horizontal = b;
        if (log2 == job.desc.min_cb_log2) begin
          if (b) begin
            r.part = PART_2NXN;
            r = start_inter(r);
          end else if (log2 == 3'd3) begin
            r.part = PART_NX2N;
            r = start_inter(r);
          end else begin
            r.state = PART_THIRD;
          end
        end else if (!job.desc.amp) begin
          r.part = b ? PART_2NXN : PART_NX2N;
          r = start_inter(r);
        end else begin
          r.state = PART_AMP;
        end
      end

      PART_THIRD: begin
        r.part = b ? PART_NX2N : PART_NXN;
        r = start_inter(r);
      end

      PART_AMP: begin
        if (b) begin
          r.part = s.horizontal ? PART_2NXN : PART_NX2N;
          r = start_inter(r);
        end else begin
          r.state = PART_AMP_SIDE;
        end
      end

      PART_AMP_SIDE: begin
        if (s.horizontal)
          r.part = run_bins[0] ? PART_2NXND : PART_2NXNU;
        else
          r.part = run_bins[0] ? PART_NRX2N : PART_NLX2N;
        r = start_inter(r);
      end

      MERGE_FLAG: begin
        if (s.pu == 2'd0)
          r.merge_first = b;
        if (b)
          r = start_merge(r);
        else if (job.desc.num_ref_l0 != 5'd0) begin
          r.state = REF_FIRST;
          r.value = '0;
        end else
          r = start_mvd(r);
      end

      MERGE_FIRST: begin
        r.value = 5'(b);
        if (b && job.desc.max_merge_cand > 3'd2)
          r.state = MERGE_REST;
        else
          r = after_merge(r);
      end

      MERGE_REST: begin
        r.value = s.value + ones;
        if (last_run_bin && ones < 5'(job.desc.max_merge_cand) - 5'd1 - s.value)
          r.state = MERGE_REST;
        else
          r = after_merge(r);
      end

      REF_FIRST: begin
        r.value = 5'(b);
        if (b && job.desc.num_ref_l0 > 5'd1)
          r.state = REF_SECOND;
        else
          r = start_mvd(r);
      end

      REF_SECOND: begin
        r.value = 5'd1 + 5'(b);
        if (b && job.desc.num_ref_l0 > 5'd2)
          r.state = REF_REST;
        else
          r = start_mvd(r);
      end

      REF_REST: begin
        r.value = s.value + ones;
        if (last_run_bin && ones < job.desc.num_ref_l0 - s.value)
          r.state = REF_REST;
        else
          r = start_mvd(r);
      end

      MVD_GREATER0: begin
        r.mvd_greater0[s.mvd_component] = b;
        r.mvd_component = 1'b1;
        if (s.mvd_component) begin
          r.mvd_component = r.mvd_greater0[0] ? 1'b0 : 1'b1;
          if (r.mvd_greater0 != 2'b00)
            r.state = MVD_GREATER1;
          else
            r.state = MVP_FLAG;
        end
      end

      MVD_GREATER1: begin
        r.mvd_greater1[s.mvd_component] = b;
        if (s.mvd_component == 1'b0 && s.mvd_greater0[1])
          r.mvd_component = 1'b1;
        else
          r = mvd_after_greater(r);
      end

      MVD_SIGN: begin
        if ((run_bins[0] && s.magnitude > 24'd32768) || (!run_bins[0] && s.magnitude > 24'd32767))
          r = fail(s, CAUSE_RANGE, ID_MVD);
        else
          r = mvd_next(s, s.mvd_component);
      end

      MVP_FLAG: r = after_pu(s);

      PREV_INTRA: begin
        r.prev_flags[s.pu] = b;
        if (s.part == PART_NXN && s.pu != 2'd3) begin
          r.pu = s.pu + 2'd1;
        end else begin
          r.pu = '0;
          r.value = '0;
          r.state = b ? MPM_INDEX : REM_MODE;
          if (s.part == PART_NXN)
            r.state = s.prev_flags[0] ? MPM_INDEX : REM_MODE;
        end
      end

      MPM_INDEX, REM_MODE: begin
        code = 6'(s.value);
        if (s.state == MPM_INDEX)
          code = 6'(ones);
        else if (!s.rem_started)
          code = {2'd0, run_bins[0], run_bins[1], run_bins[2], run_bins[3]};
        else
          code = {s.value[3:0], run_bins[0]};
        if (s.state == REM_MODE && !s.rem_started) begin
          r.value = 5'(code);
          r.rem_started = 1'b1;
        end else begin
          if (s.state == MPM_INDEX)
            mode = (ones == 5'd0) ? mpm_choice[0] : ((ones == 5'd1) ? mpm_choice[1] : mpm_choice[2]);
          else
            mode = run_bins[0] ? rem_choice[1] : rem_choice[0];
          r = set_pu_mode(s, mode);
          r.rem_started = 1'b0;
          r.value = '0;
          if (s.part == PART_NXN && s.pu != 2'd3) begin
            r.pu = s.pu + 2'd1;
            r.state = s.prev_flags[s.pu + 2'd1] ? MPM_INDEX : REM_MODE;
          end else begin
            r.state = CHROMA_FIRST;
          end
        end
      end

      CHROMA_FIRST: begin
        if (b) begin
          r.state = CHROMA_BITS;
        end else begin
          r.chroma_mode = s.pu_mode[0];
          r = start_tree(r);
        end
      end

      CHROMA_BITS: begin
        case ({run_bins[0], run_bins[1]})
          2'd0: r.chroma_mode = 6'd0;
          2'd1: r.chroma_mode = 6'd26;
          2'd2: r.chroma_mode = 6'd10;
          default: r.chroma_mode = 6'd1;
        endcase
        if (r.chroma_mode == s.pu_mode[0])
          r.chroma_mode = 6'd34;
        r = start_tree(r);
      end

      ROOT_CBF: begin
        if (b)
          r = start_tree(s);
        else
          r.state = CU_END;
      end

      TT_NODE: begin
        max_depth = 3'd0;
        if (s.cu_intra)
          max_depth = job.desc.max_th_depth_intra + 3'(s.part == PART_NXN);
        else
          max_depth = job.desc.max_th_depth_inter;
        if (tu_log2 <= job.desc.max_tb_log2 && tu_log2 > job.desc.min_tb_log2 && s.tt_depth < max_depth
            && !(s.cu_intra && s.part == PART_NXN && s.tt_depth == 3'd0)) begin
          r.state = TT_SPLIT;
        end else begin
          // A 4x4 block never splits, even under a malformed descriptor, so the tree always ends.
          r.tt_split = (tu_log2 > job.desc.max_tb_log2 || (s.cu_intra && s.part == PART_NXN && s.tt_depth == 3'd0)
                        || (job.desc.max_th_depth_inter == 3'd0 && !s.cu_intra && s.part != PART_2NX2N
                            && s.tt_depth == 3'd0)) && tu_log2 > 3'd2;
          r = chroma_cbf_stage(r);
        end
      end

      TT_SPLIT: begin
        r.tt_split = b;
        r = chroma_cbf_stage(r);
      end

      TT_CBF_CB: begin
        r.cbf_cb[s.tt_depth] = b;
        if (s.tt_depth == 3'd0 || s.cbf_cr[s.tt_depth - 3'd1])
          r.state = TT_CBF_CR;
        else
          r = after_chroma_cbf(r);
      end

      TT_CBF_CR: begin
        r.cbf_cr[s.tt_depth] = b;
        r = after_chroma_cbf(r);
      end

      TT_CBF_LUMA: begin
        r.cbf_luma = b;
        r = leaf_body(r);
      end

      QP_PREFIX: begin
        if (!b) begin
          r = qp_done(s, 24'(s.value), s.value != 5'd0);
        end else if (s.value == 5'd4) begin
          r.state = EG_PREFIX;
          r.eg_owner = EG_QP;
          r.eg_k = '0;
          r.eg_ones = '0;
          r.eg_value = 24'd4;
        end else begin
          r.value = s.value + 5'd1;
        end
      end

      QP_SIGN: begin
        if (s.magnitude > 24'(qp_limit) || (!run_bins[0] && s.magnitude == 24'(qp_limit)))
          r = fail(s, CAUSE_RANGE, ID_CU_QP_DELTA);
        else
          r = next_residual(s);
      end

      // During the prefix the value is eg_value + 2^eg_k, so a run only moves eg_k.
      EG_PREFIX: begin
        r.negative = s.signs[sign_rank_q];
        r.sign_hidden = s.hidden && s.n == lowest_set(s.sig);
        r.eg_ones = s.eg_ones + ones;
        r.eg_k = s.eg_k + ones;
        if (ones > 5'd16 - s.eg_ones) begin
          r = fail(s, CAUSE_DECODE, ID_EGK_PREFIX);
        end else if (!last_run_bin) begin
          r.eg_left = s.eg_k + ones;
          r.magnitude = '0;
          if (s.eg_k == 5'd0 && ones == 5'd0)
            r = eg_done(r, s.eg_value + 24'd1, s.eg_value + 24'd1, 4'd0);
          else
            r.state = EG_SUFFIX;
        end
      end

      // The suffix bits gather in magnitude, which no exp-Golomb owner reads before the end, and
      // are added to the prefix value once, with only the last run after the register.
      EG_SUFFIX: begin
        r.magnitude = (s.magnitude << eg_count) | run_of(run_bins, eg_count);
        r.eg_left = s.eg_left - 5'(eg_count);
        if (s.eg_left == 5'(eg_count)) begin
          // The suffix lies below bit eg_k, and eg_value holds only the owner's start value (at most
          // 32), so one short sum remains.
          prior = ((24'd1 << s.eg_k) | (s.magnitude << eg_count)) + 24'(s.eg_value[5:0]);
          if (s.eg_owner == EG_LEVEL)
            prior = ((24'd1 << s.eg_k) | (s.magnitude << eg_count)) + 24'(s.eg_value[5:0] + 6'(level_base(s)));
          r.eg_value = add_tail(prior, run_of(run_bins, eg_count));
          r = eg_done(r, r.eg_value, prior, run_of(run_bins, eg_count));
        end
      end

      TRANSFORM_SKIP: r.state = LAST_X_PREFIX;

      LAST_X_PREFIX: begin
        c_max = 5'({s.log2, 1'b0}) - 5'd1;
        if (b)
          r.prefix_x = s.prefix_x + 4'd1;
        if (!b || 5'(s.prefix_x) + 5'd1 == c_max)
          r.state = LAST_Y_PREFIX;
      end

      LAST_Y_PREFIX: begin
        c_max = 5'({s.log2, 1'b0}) - 5'd1;
        if (b)
          r.prefix_y = s.prefix_y + 4'd1;
        if (!b || 5'(s.prefix_y) + 5'd1 == c_max) begin
          r.suffix = '0;
          r.suffix_left = ((s.prefix_x > 4'd3) ? 3'((s.prefix_x >> 1) - 4'd1) : 3'd0)
                          + ((r.prefix_y > 4'd3) ? 3'((r.prefix_y >> 1) - 4'd1) : 3'd0);
          r.state = (r.suffix_left != 3'd0) ? LAST_SUFFIX : LAST_LOCATE;
        end
      end

      LAST_SUFFIX: begin
        r.suffix = 6'((s.suffix << suffix_count) | 6'(run_of(run_bins, suffix_count)));
        r.suffix_left = s.suffix_left - suffix_count;
        if (s.suffix_left == suffix_count)
          r.state = LAST_LOCATE;
      end

      LAST_LOCATE: begin
        logic [2:0] x_bits;
        logic [2:0] y_bits;
        logic [4:0] x_value;
        logic [4:0] y_value;
        logic [4:0] swap_value;
        x_bits = (s.prefix_x > 4'd3) ? 3'((s.prefix_x >> 1) - 4'd1) : 3'd0;
        y_bits = (s.prefix_y > 4'd3) ? 3'((s.prefix_y >> 1) - 4'd1) : 3'd0;
        x_value = 5'(s.prefix_x);
        y_value = 5'(s.prefix_y);
        if (s.prefix_x > 4'd3)
          x_value = 5'({4'd1, s.prefix_x[0]} << x_bits) | 5'(s.suffix >> y_bits);
        if (s.prefix_y > 4'd3)
          y_value = 5'({4'd1, s.prefix_y[0]} << y_bits) | 5'(s.suffix & ((6'd1 << y_bits) - 6'd1));
        if (s.scan == 2'd2) begin
          swap_value = x_value;
          x_value = y_value;
          y_value = swap_value;
        end
        r.last_x = x_value;
        r.last_y = y_value;
        r.last_sub = scan_index(s.scan, 2'(s.log2 - 3'd2), x_value[4:2], y_value[4:2]);
        r.last_pos = 4'(scan_index(s.scan, 2'd2, {1'b0, x_value[1:0]}, {1'b0, y_value[1:0]}));
        r.sub = r.last_sub;
        // The last sub-block is placed from the position itself, and no flag of the block is coded yet.
        r.sub_x = x_value[4:2];
        r.sub_y = y_value[4:2];
        r.prev_csbf = 2'd0;
        r.csbf[{y_value[4:2], x_value[4:2]}] = 1'b1;
        r = start_last_sub(r, x_value[4:2] == 3'd0 && y_value[4:2] == 3'd0);
      end

      SUB_CODED: begin
        r.csbf[{s.sub_y, s.sub_x}] = b;
        r.infer_dc = 1'b1;
        if (b)
          r = start_sig(r);
        else
          r = skipped_sub;
      end

      SIG_FLAG: begin
        r.sig[s.n] = b;
        if (b)
          r.infer_dc = 1'b0;
        r = sig_after(r, s.n);
      end

      GREATER1: begin
        logic [4:0] next;
        r.greater1[s.n] = b;
        r.decoded1[s.n] = 1'b1;
        if (b) begin
          r.greater1_ctx = 2'd0;
          if (!s.first_valid) begin
            r.first_valid = 1'b1;
            r.first_greater1 = s.n;
          end
        end else if (s.greater1_ctx != 2'd0 && s.greater1_ctx != 2'd3) begin
          r.greater1_ctx = s.greater1_ctx + 2'd1;
        end
        next = highest_below(s.sig, 5'(s.n));
        if (next != 5'd16 && count_ones(s.decoded1) < 5'd7) begin
          r.n = next[3:0];
        end else begin
          r.previous_valid = 1'b1;
          r.previous_zero = r.greater1_ctx == 2'd0;
          if (r.first_valid)
            r.state = GREATER2;
          else
            r = start_signs(r);
        end
      end

      GREATER2: begin
        r.greater2 = b;
        r = start_signs(r);
      end

      SIGNS: begin
        r.signs_left = s.signs_left - 5'(signs_count);
        r.signs_done = s.signs_done + 5'(signs_count);
        for (int k = 0; k < 4; k++) begin
          if (3'(k) < signs_count)
            r.signs[5'(k) + s.signs_done] = run_bins[k];
        end
        if (s.signs_left == 5'(signs_count))
          r = start_levels(r);
      end

      LEVEL_PREFIX: begin
        r.level_ones = s.level_ones + 3'(ones);
        if (!last_run_bin) begin
          if (s.rice == 3'd0) begin
            base = level_base(s);
            small_level = 5'd3 - 5'(base) - 5'(s.level_ones);
            r = finish_level(r, small_level[4] || ones > small_level, base[0] ^ s.level_ones[0] ^ ones[0]);
          end else begin
            r.eg_left = 5'(s.rice);
            r.eg_value = 24'(s.level_ones + 3'(ones)) << s.rice;
            r.state = LEVEL_SUFFIX;
          end
        end else if (3'(ones) == 3'd4 - s.level_ones) begin
          r.state = EG_PREFIX;
          r.eg_owner = EG_LEVEL;
          r.eg_k = 5'(s.rice) + 5'd1;
          r.eg_ones = '0;
          r.eg_value = 24'd2 << s.rice;
        end
      end

      // The level is compared as the run against a threshold from registers.
      LEVEL_SUFFIX: begin
        base = level_base(s);
        tail = run_of(run_bins, s.rice);
        suffix_level = (9'd3 << s.rice) - 9'(base) - 9'(s.eg_value[7:0]);
        r = finish_level(s, suffix_level[8] || 9'(tail) > suffix_level, base[0] ^ s.eg_value[0] ^ tail[0]);
      end

      CU_END: begin
        for (int k = 0; k < 8; k++) begin
          if (4'(k) >= 4'(bx) && 4'(k) < 4'(bx) + units) begin
            r.above_depth[k] = s.cq_depth;
            r.above_skip[k] = s.cu_skip;
          end
          if (4'(k) >= 4'(by) && 4'(k) < 4'(by) + units) begin
            r.left_depth[k] = s.cq_depth;
            r.left_skip[k] = s.cu_skip;
          end
        end
        if (!s.cu_intra) begin
          for (int k = 0; k < 16; k++) begin
            if (5'(k) >= {1'b0, bx, 1'b0} && 5'(k) < {1'b0, bx, 1'b0} + {units, 1'b0})
              r.above_mode[k] = 6'd1;
            if (5'(k) >= {1'b0, by, 1'b0} && 5'(k) < {1'b0, by, 1'b0} + {units, 1'b0})
              r.left_mode[k] = 6'd1;
          end
        end
        max_depth = 3'(ctb_depth);
        z = s.cq_z + 7'(9'd1 << (2 * (max_depth - 3'(s.cq_depth))));
        r.cq_z = z;
        if (z == 7'(9'd1 << (2 * max_depth))) begin
          r.state = END_FLAG;
        end else begin
          r = set_cq_size(r, {2'd0, z}, max_depth);
          r.state = CQ_NODE;
        end
      end

      END_FLAG: begin
        if (terminate_bin) begin
          r.result = 2'd0;
          r.state = CTU_DONE;
        end else if (s.addr == picture_last_q) begin
          r = fail(s, CAUSE_RANGE, ID_END_OF_SEGMENT);
        end else begin
          r.result = 2'd3;
          r.state = CTU_DONE;
        end
      end

      // The CTU's bottom row goes to the line word here, off the terminate bin's path.
      CTU_DONE: begin
        offset = 4'((s.x_ctb << ctb_depth) & 8'd7);
        for (int k = 0; k < 8; k++) begin
          if (4'(k) >= offset && 4'(k) < offset + ctb_units) begin
            r.line_out[k] = {s.above_skip[3'(4'(k) - offset)], s.above_depth[3'(4'(k) - offset)]};
            r.line_written[k] = 1'b1;
          end
        end
        // The row state is stored after the second CTU even where the segment ends there.
        if (job.desc.wpp && s.x_ctb == 8'd1)
          r.state = SAVE;
        else if (job.line_owner && (s.result != 2'd3 || s.x_ctb == last_column
                 || ((s.x_ctb + 8'd1) & 8'(column_mask)) == 8'd0))
          r.state = LINE_WRITE;
        else
          r = ctu_advance(r);
      end

      SAVE: begin
        if (job.line_owner && (s.result != 2'd3 || s.x_ctb == last_column
            || ((s.x_ctb + 8'd1) & 8'(column_mask)) == 8'd0))
          r.state = LINE_WRITE;
        else
          r = ctu_advance(s);
      end

      LINE_WRITE: r = ctu_advance(s);

      LEFT_WRITE: r.state = FINISHED;

      SUBSET_END: begin
        if (!terminate_bin) begin
          r = fail(s, CAUSE_DECODE, ID_END_OF_SUBSET);
        end else begin
          r.addr = s.addr + 16'd1;
          r.result = 2'd1;
          r.state = FINISHED;
        end
      end

      default: ;
    endcase
    return r;
  endfunction

  function automatic seq_t start_cu(input seq_t s);
    seq_t r;
    r = s;
    r.cu_bypass = 1'b0;
    r.cu_skip = 1'b0;
    r.cu_intra = !p_slice;
    r.part = PART_2NX2N;
    r.pu = '0;
    r.merge_first = 1'b0;
    if (job.desc.transquant_bypass)
      r.state = CU_TRANSQUANT_BYPASS;
    else if (p_slice)
      r.state = CU_SKIP;
    else
      r = after_pred_mode(r);
    return r;
  endfunction

  function automatic seq_t ctu_advance(input seq_t s);
    seq_t r;
    r = s;
    r.addr = s.addr + 16'd1;
    r.units = s.units + 16'd1;
    r.first_ctu = 1'b0;
    if (s.x_ctb == last_column) begin
      r.x_ctb = '0;
      r.y_ctb = s.y_ctb + 8'd1;
    end else begin
      r.x_ctb = s.x_ctb + 8'd1;
    end
    if (s.result == 2'd0) begin
      r.state = job.ckpt_save_segment ? LEFT_WRITE : FINISHED;
    end else if (job.desc.wpp && s.x_ctb == last_column) begin
      // end_of_subset_one_bit belongs to the last CTU of the row
      r.addr = s.addr;
      r.state = SUBSET_END;
    end else begin
      r.state = CTU_START;
    end
    return r;
  endfunction

  // BYPASS RUN LENGTH OF A STATE
  function automatic logic [2:0] cmd_count_of(input seq_t s);
    logic [4:0] left;
    case (s.state)
      MERGE_REST: left = 5'(job.desc.max_merge_cand) - 5'd1 - s.value;
      REF_REST: left = job.desc.num_ref_l0 - s.value;
      MPM_INDEX: left = 5'd2;
      REM_MODE: left = s.rem_started ? 5'd1 : 5'd4;
      CHROMA_BITS: left = 5'd2;
      // The run ends at the 17th one, so that no bin after a failing prefix is read.
      EG_PREFIX: left = 5'd17 - s.eg_ones;
      EG_SUFFIX: left = s.eg_left;
      LAST_SUFFIX: left = 5'(s.suffix_left);
      SIGNS: left = s.signs_left;
      LEVEL_PREFIX: left = 5'd4 - 5'(s.level_ones);
      LEVEL_SUFFIX: left = 5'(s.rice);
      default: left = 5'd1;
    endcase
    return (left > 5'd4) ? 3'd4 : 3'(left);
  endfunction

  // CONTEXTS TO PREFETCH
  // The words of the element after the current one are read while the current one decodes.
  function automatic logic [7:0] last_context(input logic [2:0] log2, input logic chroma);
    if (chroma)
      return CTX_LAST_X + 8'd15;
    return CTX_LAST_X + 8'(3 * (log2 - 3'd2) + ((log2 - 3'd1) >> 2));
  endfunction

  function automatic logic [7:0] sig_range_context(input seq_t s);
    if (s.chroma)
      return (s.log2 == 3'd2) ? CTX_SIG_CHROMA : 8'd171;
    if (s.log2 == 3'd2)
      return CTX_SIG_LUMA;
    if (s.log2 == 3'd3)
      return (s.scan == 2'd0) ? 8'd135 : 8'd144;
    return 8'd153;
  endfunction

  function automatic logic [17:0] predicted_contexts(input seq_t s);
    logic [8:0] first;
    logic [8:0] second;
    logic [1:0] set;
    first = '0;
    second = '0;
    set = (s.sub == 6'd0 || s.chroma) ? 2'd0 : 2'd2;
    if (s.previous_valid && s.previous_zero)
      set = set + 2'd1;
    case (s.state)
      SUB_CODED, LAST_Y_PREFIX, LAST_SUFFIX, LAST_LOCATE: first = {1'b1, sig_range_context(s)};
      SIG_FLAG: first = {1'b1, CTX_GREATER1 + 8'(set) * 8'd4 + 8'd1 + (s.chroma ? 8'd16 : 8'd0)};
      GREATER1: first = {1'b1, CTX_GREATER2 + 8'(s.ctx_set) + (s.chroma ? 8'd4 : 8'd0)};
      GREATER2, SIGNS, LEVEL_PREFIX, LEVEL_SUFFIX, EG_PREFIX, EG_SUFFIX: begin
        if (s.sub > 6'd1 && !(s.state == EG_PREFIX && s.eg_owner != EG_LEVEL) && !(s.state == EG_SUFFIX && s.eg_owner != EG_LEVEL)) begin
          first = {1'b1, CTX_CODED_SUB_BLOCK};
          second = {1'b1, sig_range_context(s)};
        end else if (s.sub == 6'd1 && s.eg_owner == EG_LEVEL) begin
          first = {1'b1, sig_range_context(s)};
        end
      end
      TT_CBF_LUMA, QP_PREFIX, QP_SIGN: begin
        first = {1'b1, last_context(s.tu_log2, 1'b0)};
        if (job.desc.transform_skip && !s.cu_bypass && s.tu_log2 == 3'd2) begin
          second = first;
          first = {1'b1, CTX_TRANSFORM_SKIP};
        end
      end
      TRANSFORM_SKIP: first = {1'b1, last_context(s.log2, s.chroma)};
      LAST_X_PREFIX: first = {1'b1, last_context(s.log2, s.chroma) + (CTX_LAST_Y - CTX_LAST_X)};
      default: ;
    endcase
    return {second, first};
  endfunction

  // CONTEXT OF THE NEXT BIN, SHORT PATH
  // The successors that follow within an element, or that need no set-up, get their context here.
  // Any other regular successor costs an arm step, which reads its context from the registered state.
  function automatic logic [11:0] near_context(input seq_t s, input logic b);
    logic [2:0] bx;
    logic [2:0] by;
    logic [2:0] log2;
    logic [2:0] tu_log2;
    logic [3:0] offset;
    logic [2:0] shift;
    logic [4:0] c_max;
    logic [3:0] prefix;
    logic [1:0] greater1_ctx;
    logic [1:0] depth;
    logic [4:0] chroma_offset;
    logic parent_cb;
    logic parent_cr;
    logic [2:0] max_depth;
    logic [11:0] result;
    logic [4:0] k;
    bx = even_bits({2'd0, s.cq_z});
    by = odd_bits({2'd0, s.cq_z});
    log2 = cu_log2_of(s);
    tu_log2 = s.tu_log2;
    if (s.chroma) begin
      offset = 4'd15;
      shift = s.log2 - 3'd2;
    end else begin
      offset = 4'(3 * (s.log2 - 3'd2) + ((s.log2 - 3'd1) >> 2));
      shift = (s.log2 + 3'd1) >> 2;
    end
    c_max = 5'({s.log2, 1'b0}) - 5'd1;
    chroma_offset = s.chroma ? 5'd16 : 5'd0;
    result = '0;
    k = '0;
    case (s.state)
      CQ_SPLIT: begin
        depth = s.cq_depth + 2'(b);
        if (b && log2 - 3'd1 > job.desc.min_cb_log2) begin
          if ((bx != 3'd0 || s.left_ctu) && s.left_depth[by] > depth)
            k = k + 5'd1;
          if ((by != 3'd0 || s.above_ctu) && s.above_depth[bx] > depth)
            k = k + 5'd1;
          result = {1'b1, at(CTX_SPLIT_CU, k)};
        end else if (job.desc.transquant_bypass) begin
          result = {1'b1, at(CTX_TRANSQUANT_BYPASS, 5'd0)};
        end else if (p_slice) begin
          if ((bx != 3'd0 || s.left_ctu) && s.left_skip[by])
            k = k + 5'd1;
          if ((by != 3'd0 || s.above_ctu) && s.above_skip[bx])
            k = k + 5'd1;
          result = {1'b1, at(CTX_CU_SKIP, k)};
        end else if (log2 - 3'(b) == job.desc.min_cb_log2) begin
          result = {1'b1, at(CTX_PART_MODE, 5'd0)};
        end else begin
          result = {1'b1, at(CTX_PREV_INTRA, 5'd0)};
        end
      end
      CU_TRANSQUANT_BYPASS: begin
        if (p_slice) begin
          if ((bx != 3'd0 || s.left_ctu) && s.left_skip[by])
            k = k + 5'd1;
          if ((by != 3'd0 || s.above_ctu) && s.above_skip[bx])
            k = k + 5'd1;
          result = {1'b1, at(CTX_CU_SKIP, k)};
        end
      end
      CU_SKIP: begin
        if (!b)
          result = {1'b1, at(CTX_PRED_MODE, 5'd0)};
        else if (job.desc.max_merge_cand > 3'd1)
          result = {1'b1, at(CTX_MERGE_IDX, 5'd0)};
      end
      CU_PRED_MODE: begin
        if (!b || log2 == job.desc.min_cb_log2)
          result = {1'b1, at(CTX_PART_MODE, 5'd0)};
        else
          result = {1'b1, at(CTX_PREV_INTRA, 5'd0)};
      end
      PART_FIRST: begin
        if (s.cu_intra)
          result = {1'b1, at(CTX_PREV_INTRA, 5'd0)};
        else if (b)
          result = {1'b1, at(CTX_MERGE_FLAG, 5'd0)};
        else
          result = {1'b1, at(CTX_PART_MODE, 5'd1)};
      end
      PART_SECOND: begin
        if (log2 == job.desc.min_cb_log2 && !b && log2 != 3'd3)
          result = {1'b1, at(CTX_PART_MODE, 5'd2)};
        else if (log2 != job.desc.min_cb_log2 && job.desc.amp)
          result = {1'b1, at(CTX_PART_MODE, 5'd3)};
        else
          result = {1'b1, at(CTX_MERGE_FLAG, 5'd0)};
      end
      PART_THIRD: result = {1'b1, at(CTX_MERGE_FLAG, 5'd0)};
      PART_AMP: begin
        if (b)
          result = {1'b1, at(CTX_MERGE_FLAG, 5'd0)};
      end
      MERGE_FLAG: begin
        if (b && job.desc.max_merge_cand > 3'd1)
          result = {1'b1, at(CTX_MERGE_IDX, 5'd0)};
        else if (!b && job.desc.num_ref_l0 != 5'd0)
          result = {1'b1, at(CTX_REF_IDX, 5'd0)};
        else if (!b)
          result = {1'b1, at(CTX_MVD_GREATER0, 5'd0)};
      end
      REF_FIRST: begin
        if (b && job.desc.num_ref_l0 > 5'd1)
          result = {1'b1, at(CTX_REF_IDX, 5'd1)};
        else
          result = {1'b1, at(CTX_MVD_GREATER0, 5'd0)};
      end
      REF_SECOND: begin
        if (!b || job.desc.num_ref_l0 <= 5'd2)
          result = {1'b1, at(CTX_MVD_GREATER0, 5'd0)};
      end
      MVD_GREATER0: begin
        if (!s.mvd_component)
          result = {1'b1, at(CTX_MVD_GREATER0, 5'd0)};
        else if (b || s.mvd_greater0[0])
          result = {1'b1, at(CTX_MVD_GREATER1, 5'd0)};
        else
          result = {1'b1, at(CTX_MVP_FLAG, 5'd0)};
      end
      MVD_GREATER1: begin
        if (!s.mvd_component && s.mvd_greater0[1])
          result = {1'b1, at(CTX_MVD_GREATER1, 5'd0)};
      end
      MVP_FLAG: begin
        if (3'(s.pu) + 3'd1 < pu_count(s.part))
          result = {1'b1, at(CTX_MERGE_FLAG, 5'd0)};
        else if (!(s.part == PART_2NX2N && s.merge_first))
          result = {1'b1, at(CTX_ROOT_CBF, 5'd0)};
      end
      PREV_INTRA: begin
        if (s.part == PART_NXN && s.pu != 2'd3)
          result = {1'b1, at(CTX_PREV_INTRA, 5'd0)};
      end
      PART_AMP_SIDE: result = {1'b1, at(CTX_MERGE_FLAG, 5'd0)};
      MERGE_REST: begin
        if (!s.cu_skip && 3'(s.pu) + 3'd1 < pu_count(s.part))
          result = {1'b1, at(CTX_MERGE_FLAG, 5'd0)};
        else if (!s.cu_skip && !(s.part == PART_2NX2N && s.merge_first))
          result = {1'b1, at(CTX_ROOT_CBF, 5'd0)};
      end
      REF_REST: result = {1'b1, at(CTX_MVD_GREATER0, 5'd0)};
      MVD_SIGN: begin
        if (s.mvd_component || !s.mvd_greater0[1])
          result = {1'b1, at(CTX_MVP_FLAG, 5'd0)};
      end
      MPM_INDEX, REM_MODE: begin
        if (!(s.state == REM_MODE && !s.rem_started) && !(s.part == PART_NXN && s.pu != 2'd3))
          result = {1'b1, at(CTX_INTRA_CHROMA, 5'd0)};
      end
      TT_NODE: begin
        parent_cb = (s.tt_depth == 3'd0) ? 1'b1 : s.cbf_cb[s.tt_depth - 3'd1];
        parent_cr = (s.tt_depth == 3'd0) ? 1'b1 : s.cbf_cr[s.tt_depth - 3'd1];
        max_depth = s.cu_intra ? job.desc.max_th_depth_intra + 3'(s.part == PART_NXN) : job.desc.max_th_depth_inter;
        if (tu_log2 <= job.desc.max_tb_log2 && tu_log2 > job.desc.min_tb_log2 && s.tt_depth < max_depth
            && !(s.cu_intra && s.part == PART_NXN && s.tt_depth == 3'd0))
          result = {1'b1, at(CTX_SPLIT_TRANSFORM, 5'(3'd5 - tu_log2))};
        else if (tu_log2 > 3'd2 && (parent_cb || parent_cr))
          result = {1'b1, at(CTX_CBF_CHROMA, 5'(s.tt_depth))};
      end
      TT_SPLIT: begin
        parent_cb = (s.tt_depth == 3'd0) ? 1'b1 : s.cbf_cb[s.tt_depth - 3'd1];
        parent_cr = (s.tt_depth == 3'd0) ? 1'b1 : s.cbf_cr[s.tt_depth - 3'd1];
        if (tu_log2 > 3'd2 && (parent_cb || parent_cr))
          result = {1'b1, at(CTX_CBF_CHROMA, 5'(s.tt_depth))};
      end
      TT_CBF_CB: begin
        if (s.tt_depth == 3'd0 || s.cbf_cr[s.tt_depth - 3'd1])
          result = {1'b1, at(CTX_CBF_CHROMA, 5'(s.tt_depth))};
      end
      QP_PREFIX: begin
        if (b && s.value != 5'd4)
          result = {1'b1, at(CTX_CU_QP_DELTA, 5'd1)};
      end
      TRANSFORM_SKIP: result = {1'b1, at(CTX_LAST_X, 5'(offset))};
      LAST_X_PREFIX: begin
        prefix = s.prefix_x + 4'(b);
        if (!b || 5'(s.prefix_x) + 5'd1 == c_max)
          result = {1'b1, at(CTX_LAST_Y, 5'(offset))};
        else
          result = {1'b1, at(CTX_LAST_X, 5'(offset) + 5'(prefix >> shift))};
      end
      LAST_Y_PREFIX: begin
        prefix = s.prefix_y + 4'd1;
        if (b && 5'(s.prefix_y) + 5'd1 != c_max)
          result = {1'b1, at(CTX_LAST_Y, 5'(offset) + 5'(prefix >> shift))};
      end
      SUB_CODED: begin
        if (b)
          result = {1'b1, sig_address(s, 4'd15)};
      end
      SIG_FLAG: begin
        if (s.n == 4'd0 || (s.n == 4'd1 && s.infer_dc && !b)) begin
          if (b || s.n != 4'd0 || s.sig != 16'd0)
            result = {1'b1, at(CTX_GREATER1, 5'({((s.sub == 6'd0 || s.chroma) ? 2'd0 : 2'd2) + 2'(s.previous_valid && s.previous_zero), 2'd1})
                                              + chroma_offset)};
        end else begin
          result = {1'b1, sig_address(s, s.n - 4'd1)};
        end
      end
      GREATER1: begin
        greater1_ctx = s.greater1_ctx;
        if (b)
          greater1_ctx = 2'd0;
        else if (s.greater1_ctx != 2'd0 && s.greater1_ctx != 2'd3)
          greater1_ctx = s.greater1_ctx + 2'd1;
        if (highest_below(s.sig, 5'(s.n)) != 5'd16 && count_ones(s.decoded1) < 5'd7)
          result = {1'b1, at(CTX_GREATER1, 5'({s.ctx_set, greater1_ctx}) + chroma_offset)};
        else if (b || s.first_valid)
          result = {1'b1, at(CTX_GREATER2, 5'(s.ctx_set) + (s.chroma ? 5'd4 : 5'd0))};
      end
      default: ;
    endcase
    return result;
  endfunction

  // SIGN OF THE LEVEL
  // Rank of coefficient n among the significant ones, from the highest down. It is registered from
  // the previous cycle, which holds the same n and sig in every cycle of a level's prefix.
  logic [4:0] sign_rank_q;

  always_ff @(posedge clk) begin
    if (rst)
      sign_rank_q <= '0;
    else
      sign_rank_q <= count_ones(s_q.sig & ~((16'd2 << s_q.n) - 16'd1));
  end

  always_ff @(posedge clk) begin
    if (!rst && s_q.state == EG_PREFIX && s_q.eg_owner == EG_LEVEL)
      assert (sign_rank_q == count_ones(s_q.sig & ~((16'd2 << s_q.n) - 16'd1)))
        else $error("sign rank taken from another coefficient");
  end

  always_ff @(posedge clk) begin
    if (!rst && s_q.state == EG_SUFFIX)
      assert (s_q.eg_value < 24'd64 && (s_q.magnitude << 5'(s_q.eg_left)) < (24'd1 << s_q.eg_k))
        else $error("exp-Golomb start value or suffix out of its field");
  end

  // LEVEL LIMIT
  // An exp-Golomb level is compared with the limit in the cycle after it ends. A level out of
  // range then takes that cycle for the failure, and no command of the next element is issued.
  logic level_negative;
  logic level_over;

  assign level_negative = s_q.sign_hidden ? s_q.parity : s_q.negative;
  assign level_over = s_q.level_check
                      && (s_q.eg_value > 24'd32768 || (s_q.eg_value == 24'd32768 && !level_negative));

  // COMMANDS
  logic [11:0] current_context;
  logic [11:0] context0;
  logic [11:0] context1;
  logic bypass_state;
  logic terminate_state;
  logic arm_step;
  logic load_step;
  logic victim;

  assign current_context = state_context(s_q);
  assign context0 = near_context(s_q, 1'b0);
  assign context1 = near_context(s_q, 1'b1);

  always_comb begin
    case (s_q.state)
      PART_AMP_SIDE, MERGE_REST, REF_REST, MVD_SIGN, MPM_INDEX, REM_MODE, CHROMA_BITS, QP_SIGN, EG_PREFIX,
      EG_SUFFIX, LAST_SUFFIX, SIGNS, LEVEL_PREFIX, LEVEL_SUFFIX:
        bypass_state = 1'b1;
      default: bypass_state = 1'b0;
    endcase
  end

  assign terminate_state = s_q.state == END_FLAG || s_q.state == SUBSET_END;
  logic victim_ok;

  // A slot that waits for its word is never the victim, so a demand load may pass a prefetch in flight.
  always_comb begin
    victim = !last_slot_q;
    victim_ok = 1'b1;
    if (!slot_valid[0] && !slot_valid[1]) begin
      victim = 1'b0;
      victim_ok = !load_busy;
    end else if (!slot_valid[0]) begin
      victim = load_busy;
    end else if (!slot_valid[1]) begin
      victim = !load_busy;
    end
  end

  // PREFETCH SLOT
  logic [17:0] predicted;
  logic [1:0][6:0] target_word;
  logic [1:0] target_valid;
  logic [1:0] target_present;
  logic [1:0] slot_free;
  logic prefetch;
  logic prefetch_slot;
  logic [6:0] prefetch_word;

  function automatic logic is_protected(input logic [6:0] word, input logic [6:0] other_target, input logic other_valid);
    if (current_context[11] && word == current_context[10:4])
      return 1'b1;
    return other_valid && word == other_target;
  endfunction

  always_comb begin
    predicted = predicted_contexts(s_q);
    for (int k = 0; k < 2; k++) begin
      target_valid[k] = predicted[9 * k + 8];
      target_word[k] = word_of(predicted[9 * k +: 8]);
      target_present[k] = 1'b0;
      for (int j = 0; j < 2; j++) begin
        if (slot_word[j] == target_word[k] && (slot_valid[j] || load_busy))
          target_present[k] = 1'b1;
      end
    end
    prefetch = 1'b0;
    prefetch_slot = 1'b0;
    prefetch_word = target_word[0];
    for (int k = 1; k >= 0; k--) begin
      if (target_valid[k] && !target_present[k]) begin
        for (int j = 1; j >= 0; j--) begin
          slot_free[j] = slot_valid[j] ? !is_protected(slot_word[j], target_word[1 - k], target_valid[1 - k]) : !load_busy;
          if (slot_free[j]) begin
            prefetch = 1'b1;
            prefetch_slot = 1'(j);
            prefetch_word = target_word[k];
          end
        end
      end
    end
  end

  // STATE ADVANCE
  // The state moves on from registered conditions alone. Arm and load steps leave the state as
  // it is, so the window compares and the prefetch choice stay out of its enable.
  logic regular_state;
  logic advance_ready;
  logic state_step;

  assign regular_state = current_context[11];

  always_comb begin
    if (regular_state) begin
      advance_ready = armed_q && arith_ready;
    end else if (bypass_state || terminate_state) begin
      advance_ready = arith_ready;
    end else begin
      case (s_q.state)
        IDLE, FINISHED, FAILED: advance_ready = 1'b0;
        CTU_START: advance_ready = s_q.units < ctu_limit;
        LINE_READ, LINE_WRITE, LEFT_READ, LEFT_WRITE: advance_ready = line_gnt;
        LINE_WAIT, LEFT_WAIT: advance_ready = line_rvalid;
        default: advance_ready = 1'b1;
      endcase
    end
  end

  assign state_step = go && advance_ready && !level_over;

  always_comb begin
    cmd_regular = regular_state && armed_q && !level_over;
    cmd_bypass = bypass_state && !level_over;
    cmd_terminate = terminate_state && !level_over;
    cmd_follow_bypass = 1'b0;
    cmd_follow_terminate = 1'b0;
    cmd_count = cmd_count_of(s_q);
    cmd_unary = s_q.state == MERGE_REST || s_q.state == REF_REST || s_q.state == MPM_INDEX
                || s_q.state == EG_PREFIX || s_q.state == LEVEL_PREFIX;
    cmd_load = 1'b0;
    cmd_load_slot = victim;
    cmd_load_word = current_context[10:4];
    arm_step = 1'b0;
    load_step = 1'b0;
    if (regular_state && !armed_q) begin
      if (address_in_window(current_context[10:0])) begin
        arm_step = 1'b1;
      end else if (victim_ok && !(load_busy && (slot_word[0] == cmd_load_word || slot_word[1] == cmd_load_word))) begin
        cmd_load = 1'b1;
        load_step = 1'b1;
      end else if (prefetch) begin
        cmd_load = 1'b1;
        cmd_load_slot = prefetch_slot;
        cmd_load_word = prefetch_word;
        load_step = 1'b1;
      end
    end
    if (prefetch && !load_step) begin
      cmd_load = 1'b1;
      cmd_load_slot = prefetch_slot;
      cmd_load_word = prefetch_word;
    end
    if (level_over)
      cmd_load = 1'b0;
    step = go && !level_over && (advance_ready || arm_step || load_step);
  end

  always_comb begin
    next_index0 = slot_index(context0[10:0]);
    next_index1 = slot_index(context1[10:0]);
    if (arm_step || load_step)
      next_index0 = slot_index(current_context[10:0]);
  end

  // STATE UPDATE
  // The next state is kept as one net, so that synthesis places the late step enable after it
  // and does not fold the enable into the adders and the array writes behind it.
  (* keep *) seq_t chosen;
  logic [11:0] chosen_context;

  logic ready0;
  logic ready1;

  assign chosen = advance(s_q, cmd_regular && bin, bypass_bins, bypass_done);
  assign chosen_context = (cmd_regular && bin) ? context1 : context0;
  assign ready0 = context0[11] && address_in_window(context0[10:0]);
  assign ready1 = context1[11] && address_in_window(context1[10:0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      s_q <= '0;
      armed_q <= 1'b0;
      last_slot_q <= 1'b0;
    end else if (start) begin
      s_q <= '0;
      s_q.state <= LOCATE;
      s_q.addr <= job.start_addr;
      s_q.locate <= job.start_addr;
      s_q.locate_bit <= 3'd7;
      s_q.divisor <= {1'b0, job.desc.pic_width, 7'd0};
      s_q.first_ctu <= 1'b1;
      armed_q <= 1'b0;
    end else if (level_over) begin
      if (go) begin
        s_q <= fail(s_q, CAUSE_RANGE, ID_LEVEL_REMAINING);
        s_q.level_check <= 1'b0;
        armed_q <= 1'b0;
      end
    end else if (state_step) begin
      s_q <= chosen;
      armed_q <= (cmd_regular && bin) ? ready1 : ready0;
      if (cmd_regular)
        last_slot_q <= slot_index(current_context[10:0]) >= 5'd16;
    end else if (go && arm_step) begin
      armed_q <= 1'b1;
    end
  end

  // SHORT PATH CHECK
  // The context armed from the short path must be the context of the state that follows.
  logic [11:0] armed_context_q;

  always_ff @(posedge clk) begin
    if (rst || start)
      armed_context_q <= '0;
    else if (state_step)
      armed_context_q <= chosen_context;
    else if (go && arm_step && !level_over)
      armed_context_q <= current_context;
  end

  always_ff @(posedge clk) begin
    if (!rst && armed_q && current_context[11])
      assert (armed_context_q == current_context)
        else $error("short context path differs from the next state");
  end

  // OUTPUTS
  // The count of the previous job stays in s_q until the first step, so it is hidden in the
  // start cycle to keep the dispatcher from taking it for the progress of a row just launched.
  assign progress = start ? 16'd0 : s_q.units;
  assign cur_addr = s_q.addr;
  assign save_point = s_q.state == SAVE;
  assign slice_end = s_q.state == FINISHED && s_q.result == 2'd0;
  assign substream_end = s_q.state == FINISHED && s_q.result == 2'd1;
  assign needs_line = s_q.state == FINISHED && s_q.result == 2'd2;
  assign err_valid = s_q.state == FAILED;
  assign err_cause = s_q.cause;
  assign err_id = s_q.id;

  // LINE STORE PORT
  logic [127:0] merged;

  always_comb begin
    merged = '0;
    for (int k = 0; k < 8; k++)
      merged[3 * k +: 3] = s_q.line_written[k] ? s_q.line_out[k] : s_q.line_entries[k];
    merged[31:24] = job.desc.seq;
  end

  // LEFT COLUMN OF A SEGMENT
  // A dependent segment that starts inside a row has its left CTU in the slice, decoded by
  // another job. Its column of CtDepth, cu_skip_flag and intra modes is kept in word 10 of the
  // segment checkpoint, which the store does not use for context words.
  logic left_restore;
  logic left_access;
  logic [7:0] left_addr;
  logic [127:0] left_word;

  assign left_restore = job.ctx_from_ckpt && job.ckpt_load_slot[0];
  assign left_access = s_q.state == LEFT_READ || s_q.state == LEFT_WRITE;
  assign left_addr = (s_q.state == LEFT_WRITE) ? {2'b10, job.ckpt_save_slot[1], 1'b1, 4'd10}
                                               : {2'b10, job.ckpt_load_slot, 4'd10};
  assign left_word = {8'd0, s_q.left_mode, s_q.left_skip, s_q.left_depth};

  assign line_req = s_q.state == LINE_READ || s_q.state == LINE_WRITE || left_access;
  assign line_we = s_q.state == LINE_WRITE || s_q.state == LEFT_WRITE;
  assign line_addr = left_access ? left_addr : {1'b0, job.line_id, 6'(((16'(s_q.x_ctb) << ctb_log2) >> 6))};
  assign line_wdata = (s_q.state == LEFT_WRITE) ? left_word : merged;

  // ELEMENTS
  // Element ends are found from the registered state and the run, not from the next state.
  logic run_last;
  logic [4:0] run_ones;
  logic part_continues;

  assign run_last = bypass_bins[2'(bypass_done - 3'd1)];
  assign run_ones = 5'(bypass_done) - 5'(!run_last);
  assign part_continues = (cu_log2_of(s_q) == job.desc.min_cb_log2) ? (!bin && cu_log2_of(s_q) != 3'd3)
                          : job.desc.amp;

  // A QP delta saturates at 16 bits, so a value out of range never wraps into range. An mvd out of
  // range fails here, so its value is passed on as it wraps.
  logic [15:0] positive_value;
  logic [15:0] negative_value;

  assign positive_value = (s_q.magnitude > 24'd32767) ? 16'h7fff : s_q.magnitude[15:0];
  assign negative_value = (s_q.magnitude > 24'd32768) ? 16'h8000 : 16'(-s_q.magnitude[15:0]);

  // Each state ends at most one element, so the element of a step is a plain choice by state, and
  // the bins only decide whether it ends and fill in its value.
  logic elem_end;
  logic [7:0] elem_id;
  logic [15:0] elem_value;

  always_comb begin
    elem_end = 1'b0;
    elem_id = ID_PART_MODE;
    elem_value = 16'(bin);
    case (s_q.state)
      CQ_SPLIT: begin
        elem_end = 1'b1;
        elem_id = ID_SPLIT_CU;
      end
      CU_TRANSQUANT_BYPASS: begin
        elem_end = 1'b1;
        elem_id = ID_TRANSQUANT_BYPASS;
      end
      CU_SKIP: begin
        elem_end = 1'b1;
        elem_id = ID_CU_SKIP;
      end
      CU_PRED_MODE: begin
        elem_end = 1'b1;
        elem_id = ID_PRED_MODE;
      end
      MERGE_FLAG: begin
        elem_end = 1'b1;
        elem_id = ID_MERGE_FLAG;
      end
      MVP_FLAG: begin
        elem_end = 1'b1;
        elem_id = ID_MVP_FLAG;
      end
      ROOT_CBF: begin
        elem_end = 1'b1;
        elem_id = ID_ROOT_CBF;
      end
      END_FLAG: begin
        elem_end = 1'b1;
        elem_id = ID_END_OF_SEGMENT;
        elem_value = 16'(terminate_bin);
      end
      SUBSET_END: begin
        elem_end = 1'b1;
        elem_id = ID_END_OF_SUBSET;
        elem_value = 16'(terminate_bin);
      end
      MVD_SIGN: begin
        elem_end = 1'b1;
        elem_id = ID_MVD;
        elem_value = bypass_bins[0] ? 16'(-s_q.magnitude) : 16'(s_q.magnitude);
      end
      QP_SIGN: begin
        elem_end = 1'b1;
        elem_id = ID_CU_QP_DELTA;
        elem_value = bypass_bins[0] ? negative_value : positive_value;
      end
      MERGE_FIRST: begin
        elem_end = !(bin && job.desc.max_merge_cand > 3'd2);
        elem_id = ID_MERGE_IDX;
      end
      MERGE_REST: begin
        elem_end = !(run_last && run_ones < 5'(job.desc.max_merge_cand) - 5'd1 - s_q.value);
        elem_id = ID_MERGE_IDX;
        elem_value = 16'(5'(s_q.value + run_ones));
      end
      REF_FIRST: begin
        elem_end = !(bin && job.desc.num_ref_l0 > 5'd1);
        elem_id = ID_REF_IDX;
      end
      REF_SECOND: begin
        elem_end = !(bin && job.desc.num_ref_l0 > 5'd2);
        elem_id = ID_REF_IDX;
        elem_value = 16'd1 + 16'(bin);
      end
      REF_REST: begin
        elem_end = !(run_last && run_ones < job.desc.num_ref_l0 - s_q.value);
        elem_id = ID_REF_IDX;
        elem_value = 16'(5'(s_q.value + run_ones));
      end
      QP_PREFIX: begin
        elem_end = !bin && s_q.value == 5'd0 && cmd_regular;
        elem_id = ID_CU_QP_DELTA;
        elem_value = '0;
      end
      CHROMA_FIRST: begin
        elem_end = cmd_regular && !bin;
        elem_id = ID_INTRA_CHROMA;
        elem_value = 16'd4;
      end
      CHROMA_BITS: begin
        elem_end = 1'b1;
        elem_id = ID_INTRA_CHROMA;
        elem_value = {14'd0, bypass_bins[0], bypass_bins[1]};
      end
      PART_FIRST: begin
        elem_end = bin || s_q.cu_intra;
        elem_value = 16'(bin ? PART_2NX2N : PART_NXN);
      end
      PART_SECOND: begin
        elem_end = !part_continues;
        elem_value = 16'(bin ? PART_2NXN : PART_NX2N);
      end
      PART_THIRD: begin
        elem_end = 1'b1;
        elem_value = 16'(bin ? PART_NX2N : PART_NXN);
      end
      PART_AMP: begin
        elem_end = bin;
        elem_value = 16'(s_q.horizontal ? PART_2NXN : PART_NX2N);
      end
      PART_AMP_SIDE: begin
        elem_end = 1'b1;
        if (s_q.horizontal)
          elem_value = 16'(bypass_bins[0] ? PART_2NXND : PART_2NXNU);
        else
          elem_value = 16'(bypass_bins[0] ? PART_NRX2N : PART_NLX2N);
      end
      LAST_Y_PREFIX: begin
        elem_end = !bin || 5'(s_q.prefix_y) + 5'd1 == 5'({s_q.log2, 1'b0}) - 5'd1;
        elem_id = ID_LAST_PREFIX;
        elem_value = {8'(4'(s_q.prefix_y + 4'(bin))), 8'(s_q.prefix_x)};
      end
      LEVEL_PREFIX: begin
        elem_end = !run_last && s_q.rice == 3'd0;
        elem_id = ID_LEVEL_REMAINING;
        elem_value = level_more ? 16'd0 : 16'(3'(s_q.level_ones + 3'(run_ones)));
      end
      LEVEL_SUFFIX: begin
        elem_end = 1'b1;
        elem_id = ID_LEVEL_REMAINING;
        elem_value = level_more ? 16'd0 : 16'(s_q.level_ones);
      end
      EG_SUFFIX: begin
        elem_end = s_q.eg_owner == EG_LEVEL && s_q.eg_left == 5'(cmd_count);
        elem_id = ID_LEVEL_REMAINING;
        elem_value = level_more ? 16'd0 : 16'(s_q.level_ones);
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      elem_valid <= 1'b0;
      elem <= '0;
    end else begin
      elem_valid <= state_step && elem_end;
      elem.addr <= s_q.addr;
      if (state_step && elem_end) begin
        elem.id <= elem_id;
        elem.value <= elem_value;
      end
    end
  end

endmodule
