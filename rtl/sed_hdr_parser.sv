// Header parser: parameter sets, slice headers and wavefront entry points of both standards.
module sed_hdr_parser
  import sed_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic cfg_standard,

  input  logic nal_valid,
  output logic nal_ready,
  input  nal_start_t nal_start,
  input  logic nal_end_valid,
  input  nal_end_t nal_end,
  input  logic ep_valid,
  input  ep_t ep,

  input  logic [15:0] bs_wr_wpos,
  output logic rd_req,
  output logic [15:0] rd_wpos,
  input  logic rd_gnt,
  input  logic rd_valid,
  input  logic [127:0] rd_data,

  output logic slice_valid,
  input  logic slice_ready,
  output slice_desc_t slice_desc,
  output logic entry_valid,
  input  logic entry_ready,
  output entry_t entry,
  output logic entry_wait,
  output logic hdr_rec_valid,
  input  logic hdr_rec_ready,
  output record_t hdr_rec,

  output logic [15:0] parse_wpos,
  output logic idle,
  output logic clk_req
);

  localparam int SPS_SLOTS = 2;
  localparam int PPS_SLOTS = 4;

  // Waiting for entry points gives up this many words before the buffer is full.
  localparam logic [15:0] BUFFER_GIVE_UP = 16'd508;

  localparam logic [2:0] OP_NONE = 3'd0;
  localparam logic [2:0] OP_U = 3'd1;
  localparam logic [2:0] OP_UE = 3'd2;
  localparam logic [2:0] OP_SE = 3'd3;
  localparam logic [2:0] OP_ALIGN_ONES = 3'd4;
  localparam logic [2:0] OP_ALIGN_BYTE = 3'd5;
  localparam logic [2:0] OP_PEEK = 3'd6;

  // STORED PARAMETER SETS
  typedef struct packed {
    logic valid;
    logic unsupported;
    logic [3:0] poc_bits_minus4;
    logic [7:0] width_units;          // H.264 macroblocks, HEVC CTBs
    logic [7:0] height_units;         // H.264 map units, HEVC CTBs
    logic [9:0] width_min_cb;         // HEVC luma samples / 8
    logic [9:0] height_min_cb;
    logic [3:0] frame_num_bits_minus4;
    logic [3:0] address_bits;         // HEVC slice_segment_address width
    logic [1:0] poc_type;
    logic delta_poc_zero;
    logic frame_mbs_only;
    logic mbaff;
    logic direct_8x8;
    logic [2:0] ctb_log2;
    logic [2:0] min_cb_log2;
    logic [2:0] min_tb_log2;
    logic [2:0] max_tb_log2;
    logic [2:0] depth_inter;
    logic [2:0] depth_intra;
    logic amp;
    logic temporal_mvp;
    logic [6:0] rps_count;
    logic [3:0] max_dpb_minus1;
    logic [3:0] bit_depth_luma;
    logic [3:0] bit_depth_chroma;
  } sps_t;

  typedef struct packed {
    logic valid;
    logic unsupported;
    logic [4:0] sps_id;
    logic [4:0] num_ref_l0;
    logic signed [6:0] init_qp;
    logic bottom_poc_present;
    logic deblock_control;
    logic dependent_enabled;
    logic output_flag_present;
    logic [2:0] extra_bits;
    logic sign_hiding;
    logic cabac_init_present;
    logic transform_skip;
    logic cu_qp_delta;
    logic [1:0] cu_qp_depth;
    logic chroma_offsets_present;
    logic transquant_bypass;
    logic entropy_sync;
    logic loop_filter_across;
    logic deblock_override;
    logic deblock_disabled;
    logic header_extension;
  } pps_t;

  sps_t [SPS_SLOTS-1:0] sps_table;
  pps_t [PPS_SLOTS-1:0] pps_table;

  // STATES
  typedef enum logic [7:0] {
    S_IDLE,
    S_START,
    S_FAIL,
    S_DONE,
    S_SLICE_OUT,
    S_CHECK_PPS,
    S_CHECK_SPS,
    S_CHECK_END,
    // H.264 SPS
    H_SPS_PROFILE,
    H_SPS_ID,
    H_SPS_CHROMA,
    H_SPS_DEPTH_LUMA,
    H_SPS_DEPTH_CHROMA,
    H_SPS_BYPASS_SCALING,
    H_SPS_FRAME_NUM,
    H_SPS_POC_TYPE,
    H_SPS_POC_LSB,
    H_SPS_POC_ZERO,
    H_SPS_POC_NON_REF,
    H_SPS_POC_TOP_BOTTOM,
    H_SPS_POC_CYCLE,
    H_SPS_POC_OFFSET,
    H_SPS_MAX_REFS,
    H_SPS_GAPS,
    H_SPS_WIDTH,
    H_SPS_HEIGHT,
    H_SPS_FRAME_MBS_ONLY,
    H_SPS_MBAFF,
    H_SPS_DIRECT,
    H_SPS_CROP,
    H_SPS_CROP_VALUE,
    H_SPS_COMMIT,
    // H.264 PPS
    H_PPS_ID,
    H_PPS_SPS_ID,
    H_PPS_CABAC_BOTTOM,
    H_PPS_GROUPS,
    H_PPS_REF_L0,
    H_PPS_REF_L1,
    H_PPS_WEIGHTED,
    H_PPS_QP,
    H_PPS_QS,
    H_PPS_CHROMA_OFFSET,
    H_PPS_FLAGS,
    H_PPS_MORE,
    H_PPS_TRANSFORM_SCALING,
    H_PPS_CHROMA_OFFSET2,
    // H.264 SLICE
    H_SL_FIRST_MB,
    H_SL_TYPE,
    H_SL_PPS,
    H_SL_FRAME_NUM,
    H_SL_FIELD,
    H_SL_BOTTOM,
    H_SL_IDR_ID,
    H_SL_POC_LSB,
    H_SL_POC_BOTTOM,
    H_SL_POC_DELTA0,
    H_SL_POC_DELTA1,
    H_SL_OVERRIDE,
    H_SL_REF_L0,
    H_SL_MOD_FLAG,
    H_SL_MOD_IDC,
    H_SL_MOD_VALUE,
    H_SL_MARK_IDR,
    H_SL_MARK_ADAPTIVE,
    H_SL_MARK_OP,
    H_SL_MARK_VALUE1,
    H_SL_MARK_VALUE2,
    H_SL_CABAC_INIT,
    H_SL_QP,
    H_SL_DEBLOCK,
    H_SL_ALPHA,
    H_SL_BETA,
    H_SL_ALIGN,
    H_SL_CHECK_ADDRESS,
    // HEVC SPS
    V_SPS_HEAD,
    V_PTL_PROFILE,
    V_PTL_SKIP_A,
    V_PTL_SKIP_B,
    V_PTL_SKIP_C,
    V_PTL_LEVEL,
    V_PTL_SUB_FLAGS,
    V_PTL_SUB_PROFILE_A,
    V_PTL_SUB_PROFILE_B,
    V_PTL_SUB_PROFILE_C,
    V_PTL_SUB_LEVEL,
    V_SPS_ID,
    V_SPS_CHROMA,
    V_SPS_WIDTH,
    V_SPS_HEIGHT,
    V_SPS_CONFORMANCE,
    V_SPS_CONFORMANCE_VALUE,
    V_SPS_DEPTH_LUMA,
    V_SPS_DEPTH_CHROMA,
    V_SPS_POC_BITS,
    V_SPS_ORDER_PRESENT,
    V_SPS_ORDER_DPB,
    V_SPS_ORDER_REORDER,
    V_SPS_ORDER_LATENCY,
    V_SPS_MIN_CB,
    V_SPS_DIFF_CB,
    V_SPS_MIN_TB,
    V_SPS_DIFF_TB,
    V_SPS_DEPTH_INTER,
    V_SPS_DEPTH_INTRA,
    V_SPS_SCALING,
    V_SPS_AMP_SAO_PCM,
    V_SPS_RPS_COUNT,
    V_SPS_LONG_TERM,
    V_SPS_TMVP,
    V_SPS_COMMIT,
    V_SPS_COMMIT_SIZE,
    // HEVC SHORT-TERM SETS
    V_RPS_INTER,
    V_RPS_NEGATIVE,
    V_RPS_POSITIVE,
    V_RPS_DELTA,
    V_RPS_USED,
    // HEVC PPS
    V_PPS_ID,
    V_PPS_SPS_ID,
    V_PPS_FLAGS_A,
    V_PPS_REF_L0,
    V_PPS_REF_L1,
    V_PPS_QP,
    V_PPS_FLAGS_B,
    V_PPS_QP_DEPTH,
    V_PPS_CB,
    V_PPS_CR,
    V_PPS_FLAGS_C,
    V_PPS_FLAGS_D,
    V_PPS_DEBLOCK,
    V_PPS_BETA,
    V_PPS_TC,
    V_PPS_SCALING,
    V_PPS_LISTS_MOD,
    V_PPS_MERGE_LEVEL,
    V_PPS_HEADER_EXTENSION,
    // HEVC SLICE SEGMENT
    V_SL_FIRST,
    V_SL_NO_OUTPUT,
    V_SL_PPS,
    V_SL_DEPENDENT,
    V_SL_ADDRESS,
    V_SL_EXTRA,
    V_SL_TYPE,
    V_SL_OUTPUT,
    V_SL_POC,
    V_SL_RPS_FLAG,
    V_SL_RPS_INDEX,
    V_SL_TMVP,
    V_SL_OVERRIDE,
    V_SL_REF_L0,
    V_SL_CABAC_INIT,
    V_SL_COLLOCATED,
    V_SL_MERGE,
    V_SL_QP,
    V_SL_CB,
    V_SL_CR,
    V_SL_DEBLOCK_OVERRIDE,
    V_SL_DEBLOCK_DISABLE,
    V_SL_BETA,
    V_SL_TC,
    V_SL_LOOP_FILTER,
    V_SL_ENTRY_COUNT,
    V_SL_OFFSET_LENGTH,
    V_SL_OFFSET_SKIP,
    V_SL_EXTENSION_LENGTH,
    V_SL_EXTENSION_SKIP,
    V_SL_ALIGN,
    // ENTRY POINTS
    V_EP_HEADER,
    V_EP_HEADER_WAIT,
    V_EP_SEEK,
    V_EP_READ,
    V_EP_WAIT
  } state_t;

  state_t state;

  // INPUT REGISTERS
  logic [15:0] write_wpos;
  logic end_seen;
  nal_end_t end_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_wpos <= '0;
      end_seen <= 1'b0;
      end_held <= '0;
    end else begin
      write_wpos <= bs_wr_wpos;
      end_seen <= nal_end_valid;
      end_held <= nal_end;
    end
  end

  // NAL END
  logic [7:0] nal_index;
  bpos_t nal_pos;
  logic end_known;
  bpos_t end_pos;

  logic accept;
  assign nal_ready = (state == S_IDLE);
  assign accept = nal_valid && nal_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      end_known <= 1'b0;
      end_pos <= '0;
    end else if (accept) begin
      end_known <= 1'b0;
    end else if (end_seen && end_held.index == nal_index) begin
      end_known <= 1'b1;
      end_pos <= end_held.end_pos;
    end
  end

  // The scanner sends a NAL end only after the start record of that NAL has been taken, and
  // the next start no earlier than that end, so only the current NAL's end is awaited.
  end_follows_start: assert property (@(posedge clk) disable iff (rst)
    end_seen |-> end_held.index == nal_index);

  // READER
  logic seek_valid;
  logic [22:0] seek_bit;
  logic [2:0] op;
  logic present;
  logic [5:0] width;
  logic elem_valid;
  logic [31:0] value;
  logic elem_error;
  logic [22:0] bit_pos;
  logic [7:0] next_bits;
  logic reader_active;

  sed_hdr_parser_reader u_reader (
    .clk(clk),
    .rst(rst),
    .seek_valid(seek_valid),
    .seek_bit(seek_bit),
    .op(op),
    .present(present),
    .width(width),
    .elem_valid(elem_valid),
    .value(value),
    .elem_error(elem_error),
    .bit_pos(bit_pos),
    .next_byte_bits(next_bits),
    .end_known(end_known),
    .end_pos(end_pos),
    .bs_wr_wpos(write_wpos),
    .rd_req(rd_req),
    .rd_wpos(rd_wpos),
    .rd_gnt(rd_gnt),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .fetch_enable(state != S_IDLE),
    .active(reader_active)
  );

  // ENTRY POINTS
  logic log_overflowed;
  logic header_request;
  logic header_done;
  logic [19:0] data_raw;
  logic entry_request;
  logic entry_serial;
  logic [19:0] entry_raw;
  bpos_t entry_stored;
  logic entry_done;
  logic [7:0] entry_row;
  logic [19:0] data_offset;
  logic entry_active;

  sed_hdr_parser_entry u_entry (
    .clk(clk),
    .rst(rst),
    .ep_valid(ep_valid),
    .ep(ep),
    .bs_wr_wpos(write_wpos),
    .cur_index(nal_index),
    .log_overflowed(log_overflowed),
    .end_known(end_known),
    .header_request(header_request),
    .data_offset(data_offset),
    .header_done(header_done),
    .data_raw(data_raw),
    .entry_request(entry_request),
    .entry_serial(entry_serial),
    .entry_raw(entry_raw),
    .entry_stored(entry_stored),
    .entry_seq(descriptor.seq),
    .entry_row(entry_row),
    .serial_start(descriptor.data_start),
    .entry_done(entry_done),
    .active(entry_active),
    .waiting(entry_wait),
    .entry_valid(entry_valid),
    .entry_ready(entry_ready),
    .entry(entry)
  );

  // NAL HEADER
  logic [5:0] nal_type;
  logic nal_ref;
  logic idr;
  logic irap;

  // The first payload byte is hdr[15:8].
  logic [5:0] start_type;
  logic start_vcl;
  logic start_forbidden;
  logic start_other_layer;
  always_comb begin
    if (cfg_standard) begin
      start_type = nal_start.hdr[14:9];
      start_forbidden = nal_start.hdr[15] || (nal_start.hdr[2:0] == 3'd0);
      start_other_layer = (nal_start.hdr[8:3] != 6'd0);
      start_vcl = (start_type <= 6'd9) || (start_type >= 6'd16 && start_type <= 6'd21);
    end else begin
      start_type = {1'b0, nal_start.hdr[12:8]};
      start_forbidden = nal_start.hdr[15];
      start_other_layer = 1'b0;
      start_vcl = (start_type == 6'd1) || (start_type == 6'd2) || (start_type == 6'd5);
    end
  end
  logic forbidden;

  // WORKING REGISTERS
  slice_desc_t work;
  slice_desc_t descriptor;
  logic fail_unsupported;
  logic record_standard;
  logic [15:0] record_address;
  logic first_known;
  logic [7:0] seq_count;
  logic [7:0] pic_count;
  logic slice_seen;
  logic [0:0] sps_slot;
  logic [1:0] pps_slot;
  logic is_slice;
  logic is_sps;
  logic is_pps;
  logic high_profile;
  logic [7:0] counter;
  logic extension_long;
  logic [6:0] rps_index;
  logic rps_in_slice;
  logic [4:0] rps_negative;
  logic [2:0] sub_layers;
  logic [13:0] sub_flags;
  logic [15:0] luma_width;
  logic [15:0] luma_height;
  logic [15:0] frame_num;
  logic [15:0] poc_lsb;
  logic [15:0] idr_pic_id;
  logic [15:0] first_address;
  logic address_large;
  logic slice_tmvp;
  logic deblock_disabled;
  logic [2:0] mark_op;
  logic [4:0] offset_length;
  logic [22:0] entry_section;
  logic slot_taken;
  logic first_slice;
  logic independent_seen;
  logic [15:0] independent_addr;

  // Previous slice, for the new-picture rule
  logic [15:0] previous_frame_num;
  logic [15:0] previous_poc_lsb;
  logic [15:0] previous_idr_pic_id;
  logic previous_field;
  logic previous_bottom;

  sps_t sps;
  pps_t pps;
  assign sps = sps_table[sps_slot];
  assign pps = pps_table[pps_slot];

  function automatic logic [5:0] ceil_log2(input logic [15:0] x);
    logic [5:0] bits;
    bits = 6'd0;
    for (int i = 15; i >= 0; i--) begin
      if (((x - 16'd1) >> i) != 16'd0 && bits == 6'd0) begin
        bits = 6'(i + 1);
      end
    end
    return bits;
  endfunction

  // PICTURE SIZE
  // The size is registered from the selected SPS rather than stored per set. A slice picks
  // its SPS at least one cycle before the first address check.
  logic [15:0] pic_size_product;
  logic [15:0] pic_size;
  assign pic_size_product = 16'(sps.width_units) * 16'(sps.height_units);

  always_ff @(posedge clk) begin
    if (rst) begin
      pic_size <= '0;
    end else begin
      pic_size <= (cfg_standard || sps.frame_mbs_only) ? pic_size_product : 16'(pic_size_product << 1);
    end
  end

  // ELEMENT DESCRIPTOR
  // The operation, width and presence test of the next element are registered on every
  // state change, so the reader starts from flip-flops rather than from a decode of the state.
  localparam logic [4:0] PRESENT_ALWAYS = 5'd0;
  localparam logic [4:0] PRESENT_IDR = 5'd1;
  localparam logic [4:0] PRESENT_POC_LSB = 5'd2;
  localparam logic [4:0] PRESENT_NOT_INTRA = 5'd3;
  localparam logic [4:0] PRESENT_ADDRESS = 5'd4;
  localparam logic [4:0] PRESENT_EXTRA = 5'd5;
  localparam logic [4:0] PRESENT_OUTPUT = 5'd6;
  localparam logic [4:0] PRESENT_NOT_IDR = 5'd7;
  localparam logic [4:0] PRESENT_RPS_INDEX = 5'd8;
  localparam logic [4:0] PRESENT_TMVP = 5'd9;
  localparam logic [4:0] PRESENT_CABAC_INIT = 5'd10;
  localparam logic [4:0] PRESENT_COLLOCATED = 5'd11;
  localparam logic [4:0] PRESENT_DEBLOCK_OVERRIDE = 5'd12;
  localparam logic [4:0] PRESENT_LOOP_FILTER = 5'd13;
  localparam logic [4:0] PRESENT_RPS_INTER = 5'd14;
  localparam logic [4:0] PRESENT_SUB_PROFILE = 5'd15;
  localparam logic [4:0] PRESENT_SUB_LEVEL = 5'd16;
  localparam logic [4:0] PRESENT_END_KNOWN = 5'd17;


  function automatic logic [2:0] operation(input state_t target);
    case (target)
      H_SPS_PROFILE,
      H_SPS_BYPASS_SCALING,
      H_PPS_CABAC_BOTTOM,
      H_PPS_TRANSFORM_SCALING,
      H_PPS_WEIGHTED,
      H_PPS_FLAGS,
      V_PPS_FLAGS_B,
      V_SPS_AMP_SAO_PCM,
      H_SPS_POC_ZERO,
      H_SPS_GAPS,
      H_SPS_FRAME_MBS_ONLY,
      H_SPS_MBAFF,
      H_SPS_DIRECT,
      H_SPS_CROP,
      H_SL_FIELD,
      H_SL_BOTTOM,
      H_SL_OVERRIDE,
      H_SL_MOD_FLAG,
      H_SL_MARK_ADAPTIVE,
      V_SPS_CONFORMANCE,
      V_SPS_ORDER_PRESENT,
      V_SPS_SCALING,
      V_SPS_LONG_TERM,
      V_RPS_INTER,
      V_RPS_USED,
      V_PPS_SCALING,
      V_PPS_LISTS_MOD,
      V_PPS_HEADER_EXTENSION,
      V_SL_FIRST,
      V_SL_NO_OUTPUT,
      V_SL_DEPENDENT,
      V_SL_OUTPUT,
      V_SL_RPS_FLAG,
      V_SL_TMVP,
      V_SL_OVERRIDE,
      V_SL_CABAC_INIT,
      V_SL_DEBLOCK_OVERRIDE,
      V_SL_DEBLOCK_DISABLE,
      V_SL_LOOP_FILTER,
      H_SL_MARK_IDR,
      V_SPS_TMVP,
      V_PPS_FLAGS_D,
      V_PPS_DEBLOCK,
      H_SL_FRAME_NUM,
      H_SL_POC_LSB,
      V_SL_POC,
      V_SPS_HEAD,
      V_PTL_PROFILE,
      V_PTL_LEVEL,
      V_PTL_SUB_LEVEL,
      V_PTL_SKIP_A,
      V_PTL_SKIP_B,
      V_PTL_SUB_PROFILE_A,
      V_PTL_SUB_PROFILE_B,
      V_PTL_SKIP_C,
      V_PTL_SUB_FLAGS,
      V_PTL_SUB_PROFILE_C,
      V_PPS_FLAGS_A,
      V_PPS_FLAGS_C,
      V_SL_ADDRESS,
      V_SL_EXTRA,
      V_SL_RPS_INDEX,
      V_EP_READ: return OP_U;
      H_SPS_POC_NON_REF,
      H_SPS_POC_TOP_BOTTOM,
      H_SPS_POC_OFFSET,
      H_PPS_QP,
      H_PPS_QS,
      H_PPS_CHROMA_OFFSET,
      H_PPS_CHROMA_OFFSET2,
      H_SL_POC_BOTTOM,
      H_SL_POC_DELTA0,
      H_SL_POC_DELTA1,
      H_SL_QP,
      H_SL_ALPHA,
      H_SL_BETA,
      V_PPS_QP,
      V_PPS_CB,
      V_PPS_CR,
      V_PPS_BETA,
      V_PPS_TC,
      V_SL_QP,
      V_SL_CB,
      V_SL_CR,
      V_SL_BETA,
      V_SL_TC: return OP_SE;
      H_SPS_ID,
      H_SPS_CHROMA,
      H_SPS_DEPTH_LUMA,
      H_SPS_DEPTH_CHROMA,
      H_SPS_FRAME_NUM,
      H_SPS_POC_TYPE,
      H_SPS_POC_LSB,
      H_SPS_POC_CYCLE,
      H_SPS_MAX_REFS,
      H_SPS_WIDTH,
      H_SPS_HEIGHT,
      H_SPS_CROP_VALUE,
      H_PPS_ID,
      H_PPS_SPS_ID,
      H_PPS_GROUPS,
      H_PPS_REF_L0,
      H_PPS_REF_L1,
      H_SL_FIRST_MB,
      H_SL_TYPE,
      H_SL_PPS,
      H_SL_IDR_ID,
      H_SL_REF_L0,
      H_SL_MOD_IDC,
      H_SL_MOD_VALUE,
      H_SL_MARK_OP,
      H_SL_MARK_VALUE1,
      H_SL_MARK_VALUE2,
      H_SL_CABAC_INIT,
      H_SL_DEBLOCK,
      V_SPS_ID,
      V_SPS_CHROMA,
      V_SPS_WIDTH,
      V_SPS_HEIGHT,
      V_SPS_CONFORMANCE_VALUE,
      V_SPS_DEPTH_LUMA,
      V_SPS_DEPTH_CHROMA,
      V_SPS_POC_BITS,
      V_SPS_ORDER_DPB,
      V_SPS_ORDER_REORDER,
      V_SPS_ORDER_LATENCY,
      V_SPS_MIN_CB,
      V_SPS_DIFF_CB,
      V_SPS_MIN_TB,
      V_SPS_DIFF_TB,
      V_SPS_DEPTH_INTER,
      V_SPS_DEPTH_INTRA,
      V_SPS_RPS_COUNT,
      V_RPS_NEGATIVE,
      V_RPS_POSITIVE,
      V_RPS_DELTA,
      V_PPS_ID,
      V_PPS_SPS_ID,
      V_PPS_REF_L0,
      V_PPS_REF_L1,
      V_PPS_QP_DEPTH,
      V_PPS_MERGE_LEVEL,
      V_SL_PPS,
      V_SL_TYPE,
      V_SL_REF_L0,
      V_SL_COLLOCATED,
      V_SL_MERGE,
      V_SL_ENTRY_COUNT,
      V_SL_OFFSET_LENGTH,
      V_SL_EXTENSION_LENGTH: return OP_UE;
      H_SL_ALIGN: return OP_ALIGN_ONES;
      V_SL_ALIGN: return OP_ALIGN_BYTE;
      H_PPS_MORE: return OP_PEEK;
      default: return OP_NONE;
    endcase
  endfunction

  // Widths that come from a parameter set are taken when the state is entered, because
  // every such set is chosen at least one state earlier.
  function automatic logic [5:0] field_width(input state_t target);
    case (target)
      H_SPS_PROFILE: return 6'd24;
      H_SPS_BYPASS_SCALING,
      H_PPS_CABAC_BOTTOM,
      H_PPS_TRANSFORM_SCALING,
      H_SL_MARK_IDR,
      V_SPS_TMVP,
      V_PPS_FLAGS_D,
      V_PPS_DEBLOCK: return 6'd2;
      H_PPS_WEIGHTED,
      H_PPS_FLAGS,
      V_PPS_FLAGS_B,
      V_SPS_AMP_SAO_PCM: return 6'd3;
      H_SL_FRAME_NUM: return 6'(sps.frame_num_bits_minus4) + 6'd4;
      H_SL_POC_LSB,
      V_SL_POC: return 6'(sps.poc_bits_minus4) + 6'd4;
      V_SPS_HEAD,
      V_PTL_PROFILE,
      V_PTL_LEVEL,
      V_PTL_SUB_LEVEL: return 6'd8;
      V_PTL_SKIP_A,
      V_PTL_SKIP_B,
      V_PTL_SUB_PROFILE_A,
      V_PTL_SUB_PROFILE_B: return 6'd32;
      V_PTL_SKIP_C,
      V_PTL_SUB_FLAGS: return 6'd16;
      V_PTL_SUB_PROFILE_C: return 6'd24;
      V_PPS_FLAGS_A: return 6'd7;
      V_PPS_FLAGS_C: return 6'd6;
      V_SL_ADDRESS: return 6'(sps.address_bits);
      V_SL_EXTRA: return 6'(pps.extra_bits);
      V_SL_RPS_INDEX: return ceil_log2(16'(sps.rps_count));
      V_EP_READ: return 6'(offset_length) + 6'd1;
      default: return 6'd1;
    endcase
  endfunction

  // Optional elements are skipped without reading when absent. The test itself runs on the
  // live registers, because some of them change in the cycle that enters the state.
  function automatic logic [4:0] presence(input state_t target);
    case (target)
      H_SL_IDR_ID: return PRESENT_IDR;
      H_SL_POC_LSB: return PRESENT_POC_LSB;
      H_SL_OVERRIDE,
      H_SL_CABAC_INIT,
      V_SL_OVERRIDE: return PRESENT_NOT_INTRA;
      V_SL_ADDRESS: return PRESENT_ADDRESS;
      V_SL_EXTRA: return PRESENT_EXTRA;
      V_SL_OUTPUT: return PRESENT_OUTPUT;
      V_SL_POC: return PRESENT_NOT_IDR;
      V_SL_RPS_INDEX: return PRESENT_RPS_INDEX;
      V_SL_TMVP: return PRESENT_TMVP;
      V_SL_CABAC_INIT: return PRESENT_CABAC_INIT;
      V_SL_COLLOCATED: return PRESENT_COLLOCATED;
      V_SL_DEBLOCK_OVERRIDE: return PRESENT_DEBLOCK_OVERRIDE;
      V_SL_LOOP_FILTER: return PRESENT_LOOP_FILTER;
      V_RPS_INTER: return PRESENT_RPS_INTER;
      V_PTL_SUB_PROFILE_A: return PRESENT_SUB_PROFILE;
      V_PTL_SUB_LEVEL: return PRESENT_SUB_LEVEL;
      H_PPS_MORE: return PRESENT_END_KNOWN;
      default: return PRESENT_ALWAYS;
    endcase
  endfunction

  // Seek targets
  localparam logic [1:0] SEEK_NAL = 2'd0;
  localparam logic [1:0] SEEK_OFFSETS = 2'd1;
  localparam logic [1:0] SEEK_EXTENSION = 2'd2;
  localparam logic [1:0] SEEK_ENTRIES = 2'd3;

  function automatic logic seeks(input state_t target);
    return (target == S_START) || (target == V_SL_OFFSET_SKIP) || (target == V_SL_EXTENSION_SKIP) || (target == V_EP_SEEK);
  endfunction

  function automatic logic [1:0] seek_source(input state_t target);
    case (target)
      V_SL_OFFSET_SKIP: return SEEK_OFFSETS;
      V_SL_EXTENSION_SKIP: return SEEK_EXTENSION;
      V_EP_SEEK: return SEEK_ENTRIES;
      default: return SEEK_NAL;
    endcase
  endfunction

  logic [2:0] element_op;
  logic [5:0] element_width;
  logic [4:0] element_presence;
  logic element_seek;
  logic [1:0] element_seek_source;

  // Tests on the parameter sets are registered. A slice selects its PPS two cycles and its
  // SPS one cycle before the first optional field that depends on them.
  logic [7:0] set_tests;
  logic [7:0] set_tests_live;
  assign set_tests_live = {
    sps.poc_type == 2'd0,
    sps.address_bits != 4'd0,
    pps.extra_bits != 3'd0,
    pps.output_flag_present,
    sps.rps_count > 7'd1,
    sps.temporal_mvp,
    pps.cabac_init_present,
    pps.deblock_override
  };

  always_ff @(posedge clk) begin
    if (rst) begin
      set_tests <= '0;
    end else begin
      set_tests <= set_tests_live;
    end
  end

  logic [31:0] condition;                       // one bit for every presence code
  always_comb begin
    condition = '0;
    condition[PRESENT_ALWAYS] = 1'b1;
    condition[PRESENT_IDR] = idr;
    condition[PRESENT_POC_LSB] = set_tests[7];
    condition[PRESENT_NOT_INTRA] = (work.slice_type != 2'd2);
    condition[PRESENT_ADDRESS] = set_tests[6];
    condition[PRESENT_EXTRA] = set_tests[5];
    condition[PRESENT_OUTPUT] = set_tests[4];
    condition[PRESENT_NOT_IDR] = !idr;
    condition[PRESENT_RPS_INDEX] = set_tests[3];
    condition[PRESENT_TMVP] = set_tests[2];
    condition[PRESENT_CABAC_INIT] = set_tests[1];
    condition[PRESENT_COLLOCATED] = slice_tmvp && (work.num_ref_l0 != 5'd0);
    condition[PRESENT_DEBLOCK_OVERRIDE] = set_tests[0];
    condition[PRESENT_LOOP_FILTER] = pps.loop_filter_across && !deblock_disabled;
    condition[PRESENT_RPS_INTER] = (rps_index != 7'd0);
    condition[PRESENT_SUB_PROFILE] = (counter != 8'(sub_layers)) && sub_flags[13];
    condition[PRESENT_SUB_LEVEL] = sub_flags[12];
    condition[PRESENT_END_KNOWN] = end_known;
  end

  logic set_test_selected;
  assign set_test_selected = (element_presence == PRESENT_POC_LSB) || (element_presence == PRESENT_ADDRESS)
    || (element_presence == PRESENT_EXTRA) || (element_presence == PRESENT_OUTPUT)
    || (element_presence == PRESENT_RPS_INDEX) || (element_presence == PRESENT_TMVP)
    || (element_presence == PRESENT_CABAC_INIT) || (element_presence == PRESENT_DEBLOCK_OVERRIDE);

  set_tests_settled: assert property (@(posedge clk) disable iff (rst)
    set_test_selected |-> set_tests == set_tests_live);

  assign op = element_op;
  assign present = condition[element_presence];
  assign width = element_width;
  assign seek_valid = element_seek;

  // CHECKS
  logic signed [31:0] signed_value;
  assign signed_value = signed'(value);

  function automatic logic outside(input logic signed [31:0] x, input int low, input int high);
    return (x < low) || (x > high);
  endfunction

  logic [22:0] end_bit;
  logic [22:0] end_margin;
  logic overrun;
  assign end_bit = {end_pos, 3'b000};
  assign end_margin = end_bit - bit_pos;
  assign overrun = end_known && end_margin[22];

  // more_rbsp_data(): true unless only the stop bit and zero bits are left.
  logic [19:0] bytes_left;
  logic [7:0] last_mask;
  logic more_data;
  assign bytes_left = end_pos - bit_pos[22:3];
  assign last_mask = 8'hFF << bit_pos[2:0];
  assign more_data = ((bytes_left > 20'd1) && !bytes_left[19]) || ((bytes_left == 20'd1) && ((next_bits & last_mask) != 8'h80));

  logic [15:0] cb_mask;
  assign cb_mask = (16'd1 << sps.min_cb_log2) - 16'd1;

  logic [15:0] ctb_round;
  logic [2:0] edge_mask;
  logic [15:0] width_ctbs;
  logic [15:0] height_ctbs;
  assign ctb_round = (16'd1 << sps.ctb_log2) - 16'd1;
  assign edge_mask = 3'((8'd1 << (sps.ctb_log2 - 3'd3)) - 8'd1);
  assign width_ctbs = (luma_width + ctb_round) >> sps.ctb_log2;
  assign height_ctbs = (luma_height + ctb_round) >> sps.ctb_log2;

  logic [15:0] h264_slice_size;
  assign h264_slice_size = work.field_pic ? (pic_size >> 1) : pic_size;

  logic signed [9:0] slice_qp;
  logic [6:0] qp_bd_offset;
  logic signed [9:0] qp_above_floor;
  assign slice_qp = 10'(pps.init_qp) + 10'(signed_value);
  assign qp_bd_offset = 7'(sps.bit_depth_luma) * 7'd6;
  assign qp_above_floor = slice_qp + signed'({3'b000, qp_bd_offset});

  logic [22:0] entry_bits;
  assign entry_bits = 23'(work.num_entry_points) * (23'(offset_length) + 23'd1);

  // Unsupported wins over a header error of a later field because parsing stops at the
  // first field that fails.
  task automatic go(input state_t target);
    state <= target;
    element_op <= operation(target);
    element_width <= field_width(target);
    element_presence <= presence(target);
    element_seek <= seeks(target);
    element_seek_source <= seek_source(target);
  endtask

  task automatic go_if(input logic choice, input state_t taken, input state_t other);
    if (choice) begin
      go(taken);
    end else begin
      go(other);
    end
  endtask

  task automatic fail(input logic [3:0] cause);
    fail_unsupported <= (cause == CAUSE_UNSUPPORTED);
    go(S_FAIL);
  endtask

  // Reference marking follows the list modification of a reference picture.
  task automatic go_marking();
    if (!nal_ref) begin
      go(H_SL_CABAC_INIT);
    end else if (idr) begin
      go(H_SL_MARK_IDR);
    end else begin
      go(H_SL_MARK_ADAPTIVE);
    end
  endtask

  task automatic go_extension();
    go_if(pps.header_extension, V_SL_EXTENSION_LENGTH, V_SL_ALIGN);
  endtask

  task automatic go_entry_points();
    if (pps.entropy_sync) begin
      go(V_SL_ENTRY_COUNT);
    end else begin
      go_extension();
    end
  endtask

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (rst) begin
      go(S_IDLE);
      sps_table <= '0;
      pps_table <= '0;
      work <= '0;
      fail_unsupported <= 1'b0;
      record_standard <= 1'b0;
      record_address <= '0;
      first_known <= 1'b0;
      nal_index <= 8'hFF;
      nal_pos <= '0;
      nal_type <= '0;
      nal_ref <= 1'b0;
      idr <= 1'b0;
      irap <= 1'b0;
      sps_slot <= '0;
      pps_slot <= '0;
      is_slice <= 1'b0;
      is_sps <= 1'b0;
      is_pps <= 1'b0;
      high_profile <= 1'b0;
      counter <= '0;
      extension_long <= 1'b0;
      rps_index <= '0;
      rps_in_slice <= 1'b0;
      rps_negative <= '0;
      sub_layers <= '0;
      sub_flags <= '0;
      luma_width <= '0;
      luma_height <= '0;
      frame_num <= '0;
      poc_lsb <= '0;
      idr_pic_id <= '0;
      first_address <= '0;
      address_large <= 1'b0;
      slice_tmvp <= 1'b0;
      deblock_disabled <= 1'b0;
      mark_op <= '0;
      offset_length <= '0;
      entry_section <= '0;
      slot_taken <= 1'b0;
      first_slice <= 1'b0;
      forbidden <= 1'b0;
      independent_seen <= 1'b0;
      independent_addr <= '0;
      seq_count <= '0;
      pic_count <= '0;
      slice_seen <= 1'b0;
      previous_frame_num <= '0;
      previous_poc_lsb <= '0;
      previous_idr_pic_id <= '0;
      previous_field <= 1'b0;
      previous_bottom <= 1'b0;
      slice_valid <= 1'b0;
      descriptor <= '0;
      hdr_rec_valid <= 1'b0;
      entry_row <= '0;
      entry_raw <= '0;
      entry_stored <= '0;
    end else begin
      if (hdr_rec_valid && hdr_rec_ready)
        hdr_rec_valid <= 1'b0;
      if (slice_valid && slice_ready) begin
        slice_valid <= 1'b0;
      end

      // The end test waits while an element is consumed, because the position has already
      // moved past that element and the test belongs to the state that follows it.
      if (overrun && !elem_valid && state != S_IDLE && state != S_START && state != S_FAIL && state != S_DONE
          && state != S_SLICE_OUT && state < V_EP_HEADER) begin
        fail(CAUSE_HEADER);
      end else if (elem_valid && elem_error && state != S_FAIL && state != S_DONE) begin
        fail(CAUSE_HEADER);
      end else begin
        case (state)
          // NAL START
          S_IDLE: begin
            if (accept) begin
              nal_index <= nal_start.index;
              nal_pos <= nal_start.start;
              nal_type <= start_type;
              nal_ref <= (nal_start.hdr[14:13] != 2'd0);
              idr <= cfg_standard ? (start_type == 6'd19 || start_type == 6'd20) : (start_type == 6'd5);
              irap <= (start_type >= 6'd16) && (start_type <= 6'd23);
              is_slice <= start_vcl && !start_other_layer;
              is_sps <= (cfg_standard ? (start_type == 6'd33) : (start_type == 6'd7)) && !start_other_layer && !start_forbidden;
              is_pps <= (cfg_standard ? (start_type == 6'd34) : (start_type == 6'd8)) && !start_other_layer && !start_forbidden;
              forbidden <= start_forbidden;
              first_known <= 1'b0;
              slot_taken <= 1'b0;
              go(S_START);
            end
          end
          S_START: begin
            if (is_slice && forbidden) begin
              fail(CAUSE_HEADER);
            end else if (is_slice && !cfg_standard && nal_type == 6'd2) begin
              fail(CAUSE_UNSUPPORTED);
            end else if (is_slice) begin
              work.standard <= cfg_standard;
              work.dependent <= 1'b0;
              go_if(cfg_standard, V_SL_FIRST, H_SL_FIRST_MB);
            end else if (is_sps) begin
              go_if(cfg_standard, V_SPS_HEAD, H_SPS_PROFILE);
            end else if (is_pps) begin
              go_if(cfg_standard, V_PPS_ID, H_PPS_ID);
            end else begin
              go(S_DONE);
            end
          end

          // H.264 SPS
          H_SPS_PROFILE: if (elem_valid) begin
            case (value[23:16])
              8'd100, 8'd110, 8'd122, 8'd244, 8'd44, 8'd83, 8'd86, 8'd118, 8'd128, 8'd138, 8'd139, 8'd134, 8'd135: high_profile <= 1'b1;
              default: high_profile <= 1'b0;
            endcase
            go(H_SPS_ID);
          end
          H_SPS_ID: if (elem_valid) begin
            if (value > 32'd31) begin
              fail(CAUSE_HEADER);
            end else if (value >= SPS_SLOTS) begin
              go(S_DONE);
            end else begin
              sps_slot <= value[0:0];
              slot_taken <= 1'b1;
              sps_table[value[0:0]] <= '0;
              go_if(high_profile, H_SPS_CHROMA, H_SPS_FRAME_NUM);
            end
          end
          H_SPS_CHROMA: if (elem_valid) begin
            if (value > 32'd3) begin
              fail(CAUSE_HEADER);
            end else if (value != 32'd1) begin
              fail(CAUSE_UNSUPPORTED);
            end else begin
              go(H_SPS_DEPTH_LUMA);
            end
          end
          H_SPS_DEPTH_LUMA,
          H_SPS_DEPTH_CHROMA: if (elem_valid) begin
            if (value > 32'd6) begin
              fail(CAUSE_HEADER);
            end else if (value != 32'd0) begin
              fail(CAUSE_UNSUPPORTED);
            end else begin
              go_if((state == H_SPS_DEPTH_LUMA), H_SPS_DEPTH_CHROMA, H_SPS_BYPASS_SCALING);
            end
          end
          H_SPS_BYPASS_SCALING: if (elem_valid) begin
            if (value[1:0] != 2'd0) begin
              fail(CAUSE_UNSUPPORTED);
            end else begin
              go(H_SPS_FRAME_NUM);
            end
          end
          H_SPS_FRAME_NUM: if (elem_valid) begin
            if (value > 32'd12) begin
              fail(CAUSE_HEADER);
            end else begin
              sps_table[sps_slot].frame_num_bits_minus4 <= value[3:0];
              go(H_SPS_POC_TYPE);
            end
          end
          H_SPS_POC_TYPE: if (elem_valid) begin
            if (value > 32'd2) begin
              fail(CAUSE_HEADER);
            end else begin
              sps_table[sps_slot].poc_type <= value[1:0];
              case (value[1:0])
                2'd0: go(H_SPS_POC_LSB);
                2'd1: go(H_SPS_POC_ZERO);
                default: go(H_SPS_MAX_REFS);
              endcase
            end
          end
          H_SPS_POC_LSB: if (elem_valid) begin
            if (value > 32'd12) begin
              fail(CAUSE_HEADER);
            end else begin
              sps_table[sps_slot].poc_bits_minus4 <= value[3:0];
              go(H_SPS_MAX_REFS);
            end
          end
          H_SPS_POC_ZERO: if (elem_valid) begin
            sps_table[sps_slot].delta_poc_zero <= value[0];
            go(H_SPS_POC_NON_REF);
          end
          H_SPS_POC_NON_REF: if (elem_valid) begin
            go(H_SPS_POC_TOP_BOTTOM);
          end
          H_SPS_POC_TOP_BOTTOM: if (elem_valid) begin
            go(H_SPS_POC_CYCLE);
          end
          H_SPS_POC_CYCLE: if (elem_valid) begin
            if (value > 32'd255) begin
              fail(CAUSE_HEADER);
            end else begin
              counter <= value[7:0];
              go_if((value == 32'd0), H_SPS_MAX_REFS, H_SPS_POC_OFFSET);
            end
          end
          H_SPS_POC_OFFSET: if (elem_valid) begin
            counter <= counter - 8'd1;
            if (counter == 8'd1) begin
              go(H_SPS_MAX_REFS);
            end
          end
          H_SPS_MAX_REFS: if (elem_valid) begin
            go(H_SPS_GAPS);
          end
          H_SPS_GAPS: if (elem_valid) begin
            go(H_SPS_WIDTH);
          end
          H_SPS_WIDTH: if (elem_valid) begin
            if (value > 32'd239) begin
              fail(CAUSE_UNSUPPORTED);
            end else begin
              sps_table[sps_slot].width_units <= value[7:0] + 8'd1;
              go(H_SPS_HEIGHT);
            end
          end
          H_SPS_HEIGHT: if (elem_valid) begin
            if (value > 32'd134) begin
              fail(CAUSE_UNSUPPORTED);
            end else begin
              sps_table[sps_slot].height_units <= value[7:0] + 8'd1;
              go(H_SPS_FRAME_MBS_ONLY);
            end
          end
          H_SPS_FRAME_MBS_ONLY: if (elem_valid) begin
            sps_table[sps_slot].frame_mbs_only <= value[0];
            if (!value[0] && sps.height_units > 8'd67) begin
              fail(CAUSE_UNSUPPORTED);
            end else begin
              go_if(value[0], H_SPS_DIRECT, H_SPS_MBAFF);
            end
          end
          H_SPS_MBAFF: if (elem_valid) begin
            sps_table[sps_slot].mbaff <= value[0];
            go(H_SPS_DIRECT);
          end
          H_SPS_DIRECT: if (elem_valid) begin
            sps_table[sps_slot].direct_8x8 <= value[0];
            go(H_SPS_CROP);
          end
          H_SPS_CROP: if (elem_valid) begin
            counter <= 8'd4;
            go_if(value[0], H_SPS_CROP_VALUE, H_SPS_COMMIT);
          end
          H_SPS_CROP_VALUE: if (elem_valid) begin
            counter <= counter - 8'd1;
            if (counter == 8'd1) begin
              go(H_SPS_COMMIT);
            end
          end
          H_SPS_COMMIT: begin
            sps_table[sps_slot].valid <= 1'b1;
            go(S_DONE);
          end

          // H.264 PPS
          H_PPS_ID: if (elem_valid) begin
            if (value > 32'd255) begin
              fail(CAUSE_HEADER);
            end else if (value >= PPS_SLOTS) begin
              go(S_DONE);
            end else begin
              pps_slot <= value[1:0];
              slot_taken <= 1'b1;
              pps_table[value[1:0]] <= '0;
              go(H_PPS_SPS_ID);
            end
          end
          H_PPS_SPS_ID: if (elem_valid) begin
            if (value > 32'd31) begin
              fail(CAUSE_HEADER);
            end else begin
              pps_table[pps_slot].sps_id <= value[4:0];
              go(H_PPS_CABAC_BOTTOM);
            end
          end
          H_PPS_CABAC_BOTTOM: if (elem_valid) begin
            pps_table[pps_slot].bottom_poc_present <= value[0];
            if (!value[1]) begin
              fail(CAUSE_UNSUPPORTED);
            end else begin
              go(H_PPS_GROUPS);
            end
          end
          H_PPS_GROUPS: if (elem_valid) begin
            if (value > 32'd7) begin
              fail(CAUSE_HEADER);
            end else if (value != 32'd0) begin
              fail(CAUSE_UNSUPPORTED);
            end else begin
              go(H_PPS_REF_L0);
            end
          end
          H_PPS_REF_L0: if (elem_valid) begin
            if (value > 32'd31) begin
              fail(CAUSE_HEADER);
            end else begin
              pps_table[pps_slot].num_ref_l0 <= value[4:0];
              go(H_PPS_REF_L1);
            end
          end
          H_PPS_REF_L1: if (elem_valid) begin
            if (value > 32'd31) begin
              fail(CAUSE_HEADER);
            end else begin
              go(H_PPS_WEIGHTED);
            end
          end
          H_PPS_WEIGHTED: if (elem_valid) begin
            if (value[2]) begin
              fail(CAUSE_UNSUPPORTED);
            end else if (value[1:0] == 2'd3) begin
              fail(CAUSE_HEADER);
            end else begin
              go(H_PPS_QP);
            end
          end
          H_PPS_QP: if (elem_valid) begin
            if (outside(signed_value, -26, 25)) begin
              fail(CAUSE_HEADER);
            end else begin
              pps_table[pps_slot].init_qp <= 7'(signed_value + 32'sd26);
              go(H_PPS_QS);
            end
          end
          H_PPS_QS: if (elem_valid) begin
            go(H_PPS_CHROMA_OFFSET);
          end
          H_PPS_CHROMA_OFFSET: if (elem_valid) begin
            go(H_PPS_FLAGS);
          end
          H_PPS_FLAGS: if (elem_valid) begin
            pps_table[pps_slot].deblock_control <= value[2];
            if (value[0]) begin
              fail(CAUSE_UNSUPPORTED);
            end else begin
              go(H_PPS_MORE);
            end
          end
          H_PPS_MORE: if (elem_valid) begin
            if (more_data) begin
              go(H_PPS_TRANSFORM_SCALING);
            end else begin
              pps_table[pps_slot].valid <= 1'b1;
              go(S_DONE);
            end
          end
          H_PPS_TRANSFORM_SCALING: if (elem_valid) begin
            if (value[1:0] != 2'd0) begin
              fail(CAUSE_UNSUPPORTED);
            end else begin
              go(H_PPS_CHROMA_OFFSET2);
            end
          end
          H_PPS_CHROMA_OFFSET2: if (elem_valid) begin
            pps_table[pps_slot].valid <= 1'b1;
            go(S_DONE);
          end

          // H.264 SLICE
          H_SL_FIRST_MB: if (elem_valid) begin
            first_address <= value[15:0];
            address_large <= (value[31:16] != 16'd0);
            first_known <= (value[31:16] == 16'd0);
            go(H_SL_TYPE);
          end
          H_SL_TYPE: if (elem_valid) begin
            if (value > 32'd9) begin
              fail(CAUSE_HEADER);
            end else begin
              case (value)
                32'd0, 32'd5: begin
                  work.slice_type <= 2'd0;
                  go(H_SL_PPS);
                end
                32'd2, 32'd7: begin
                  work.slice_type <= 2'd2;
                  go(H_SL_PPS);
                end
                default: begin
                  fail(CAUSE_UNSUPPORTED);
                end
              endcase
            end
          end
          H_SL_PPS: if (elem_valid) begin
            if (value > 32'd255) begin
              fail(CAUSE_HEADER);
            end else if (value >= PPS_SLOTS) begin
              fail(CAUSE_UNSUPPORTED);
            end else begin
              pps_slot <= value[1:0];
              go(S_CHECK_PPS);
            end
          end
          S_CHECK_PPS: begin
            sps_slot <= pps.sps_id[0:0];
            if (!pps.valid) begin
              fail(CAUSE_HEADER);
            end else if (pps.unsupported || pps.sps_id >= 5'(SPS_SLOTS)) begin
              fail(CAUSE_UNSUPPORTED);
            end else begin
              go(S_CHECK_SPS);
            end
          end
          S_CHECK_SPS: begin
            if (!sps.valid) begin
              fail(CAUSE_HEADER);
            end else if (sps.unsupported) begin
              fail(CAUSE_UNSUPPORTED);
            end else if (cfg_standard) begin
              if (first_slice) begin
                go(V_SL_EXTRA);
              end else if (pps.dependent_enabled) begin
                go(V_SL_DEPENDENT);
              end else begin
                go(V_SL_ADDRESS);
              end
            end else begin
              go(H_SL_FRAME_NUM);
            end
          end
          H_SL_FRAME_NUM: if (elem_valid) begin
            frame_num <= value[15:0];
            work.field_pic <= 1'b0;
            work.bottom_field <= 1'b0;
            go_if(sps.frame_mbs_only, H_SL_IDR_ID, H_SL_FIELD);
          end
          H_SL_FIELD: if (elem_valid) begin
            work.field_pic <= value[0];
            if (!value[0] && sps.mbaff) begin
              fail(CAUSE_UNSUPPORTED);
            end else begin
              go_if(value[0], H_SL_BOTTOM, H_SL_IDR_ID);
            end
          end
          H_SL_BOTTOM: if (elem_valid) begin
            work.bottom_field <= value[0];
            go(H_SL_IDR_ID);
          end
          H_SL_IDR_ID: begin
            if (!idr) begin
              idr_pic_id <= '0;
              go(H_SL_POC_LSB);
            end else if (elem_valid) begin
              if (value > 32'd65535) begin
                fail(CAUSE_HEADER);
              end else begin
                idr_pic_id <= value[15:0];
                go(H_SL_POC_LSB);
              end
            end
          end
          H_SL_POC_LSB: begin
            if (sps.poc_type != 2'd0) begin
              poc_lsb <= '0;
              go_if((sps.poc_type == 2'd1 && !sps.delta_poc_zero), H_SL_POC_DELTA0, H_SL_OVERRIDE);
            end else if (elem_valid) begin
              poc_lsb <= value[15:0];
              go_if((pps.bottom_poc_present && !work.field_pic), H_SL_POC_BOTTOM, H_SL_OVERRIDE);
            end
          end
          H_SL_POC_BOTTOM: if (elem_valid) begin
            go(H_SL_OVERRIDE);
          end
          H_SL_POC_DELTA0: if (elem_valid) begin
            go_if((pps.bottom_poc_present && !work.field_pic), H_SL_POC_DELTA1, H_SL_OVERRIDE);
          end
          H_SL_POC_DELTA1: if (elem_valid) begin
            go(H_SL_OVERRIDE);
          end
          H_SL_OVERRIDE: begin
            work.num_ref_l0 <= pps.num_ref_l0;
            if (work.slice_type == 2'd2) begin
              work.num_ref_l0 <= '0;
              go_marking();
            end else if (elem_valid) begin
              go_if(value[0], H_SL_REF_L0, H_SL_MOD_FLAG);
            end
          end
          H_SL_REF_L0: if (elem_valid) begin
            if (value > 32'd31) begin
              fail(CAUSE_HEADER);
            end else begin
              work.num_ref_l0 <= value[4:0];
              go(H_SL_MOD_FLAG);
            end
          end
          H_SL_MOD_FLAG: if (elem_valid) begin
            if (value[0]) begin
              go(H_SL_MOD_IDC);
            end else begin
              go_marking();
            end
          end
          H_SL_MOD_IDC: if (elem_valid) begin
            if (value > 32'd3) begin
              fail(CAUSE_HEADER);
            end else if (value == 32'd3) begin
              go_marking();
            end else begin
              go(H_SL_MOD_VALUE);
            end
          end
          H_SL_MOD_VALUE: if (elem_valid) begin
            go(H_SL_MOD_IDC);
          end
          H_SL_MARK_IDR: if (elem_valid) begin
            go(H_SL_CABAC_INIT);
          end
          H_SL_MARK_ADAPTIVE: if (elem_valid) begin
            go_if(value[0], H_SL_MARK_OP, H_SL_CABAC_INIT);
          end
          H_SL_MARK_OP: if (elem_valid) begin
            mark_op <= value[2:0];
            if (value > 32'd6) begin
              fail(CAUSE_HEADER);
            end else if (value == 32'd0) begin
              go(H_SL_CABAC_INIT);
            end else if (value == 32'd5) begin
              go(H_SL_MARK_OP);
            end else begin
              go(H_SL_MARK_VALUE1);
            end
          end
          H_SL_MARK_VALUE1: if (elem_valid) begin
            go_if((mark_op == 3'd3), H_SL_MARK_VALUE2, H_SL_MARK_OP);
          end
          H_SL_MARK_VALUE2: if (elem_valid) begin
            go(H_SL_MARK_OP);
          end
          H_SL_CABAC_INIT: begin
            if (work.slice_type == 2'd2) begin
              work.init_set <= 2'd3;
              go(H_SL_QP);
            end else if (elem_valid) begin
              if (value > 32'd2) begin
                fail(CAUSE_HEADER);
              end else begin
                work.init_set <= value[1:0];
                go(H_SL_QP);
              end
            end
          end
          H_SL_QP: if (elem_valid) begin
            if (slice_qp < 10'sd0 || slice_qp > 10'sd51 || outside(signed_value, -128, 127)) begin
              fail(CAUSE_HEADER);
            end else begin
              work.qp <= 7'(slice_qp);
              go_if(pps.deblock_control, H_SL_DEBLOCK, H_SL_ALIGN);
            end
          end
          H_SL_DEBLOCK: if (elem_valid) begin
            if (value > 32'd2) begin
              fail(CAUSE_HEADER);
            end else begin
              go_if((value == 32'd1), H_SL_ALIGN, H_SL_ALPHA);
            end
          end
          H_SL_ALPHA,
          H_SL_BETA: if (elem_valid) begin
            if (outside(signed_value, -6, 6)) begin
              fail(CAUSE_HEADER);
            end else begin
              go_if((state == H_SL_ALPHA), H_SL_BETA, H_SL_ALIGN);
            end
          end
          H_SL_ALIGN: if (elem_valid) begin
            go(H_SL_CHECK_ADDRESS);
          end
          H_SL_CHECK_ADDRESS: begin
            if (address_large || first_address >= h264_slice_size) begin
              fail(CAUSE_HEADER);
            end else begin
              work.new_pic <= !slice_seen || (first_address == 16'd0) || (frame_num != previous_frame_num)
                || (work.field_pic != previous_field) || (work.bottom_field != previous_bottom)
                || (poc_lsb != previous_poc_lsb) || (idr_pic_id != previous_idr_pic_id);
              go(S_SLICE_OUT);
            end
          end

          // HEVC SPS
          V_SPS_HEAD: if (elem_valid) begin
            sub_layers <= value[3:1];
            if (value[3:1] == 3'd7) begin
              fail(CAUSE_HEADER);
            end else begin
              go(V_PTL_PROFILE);
            end
          end
          V_PTL_PROFILE: if (elem_valid) begin
            high_profile <= (value[4:0] == 5'd1) || (value[4:0] == 5'd2);
            go(V_PTL_SKIP_A);
          end
          V_PTL_SKIP_A: if (elem_valid) begin
            go(V_PTL_SKIP_B);
          end
          V_PTL_SKIP_B: if (elem_valid) begin
            go(V_PTL_SKIP_C);
          end
          V_PTL_SKIP_C: if (elem_valid) begin
            go(V_PTL_LEVEL);
          end
          V_PTL_LEVEL: if (elem_valid) begin
            counter <= '0;
            go_if((sub_layers == 3'd0), V_SPS_ID, V_PTL_SUB_FLAGS);
          end
          V_PTL_SUB_FLAGS: if (elem_valid) begin
            sub_flags <= value[15:2];
            go(V_PTL_SUB_PROFILE_A);
          end
          V_PTL_SUB_PROFILE_A: begin
            if (counter == 8'(sub_layers)) begin
              go(V_SPS_ID);
            end else if (!sub_flags[13]) begin
              go(V_PTL_SUB_LEVEL);
            end else if (elem_valid) begin
              go(V_PTL_SUB_PROFILE_B);
            end
          end
          V_PTL_SUB_PROFILE_B: if (elem_valid) begin
            go(V_PTL_SUB_PROFILE_C);
          end
          V_PTL_SUB_PROFILE_C: if (elem_valid) begin
            go(V_PTL_SUB_LEVEL);
          end
          V_PTL_SUB_LEVEL: begin
            if (!sub_flags[12] || elem_valid) begin
              sub_flags <= sub_flags << 2;
              counter <= counter + 8'd1;
              go(V_PTL_SUB_PROFILE_A);
            end
          end
          V_SPS_ID: if (elem_valid) begin
            if (value > 32'd15) begin
              fail(CAUSE_HEADER);
            end else if (value >= SPS_SLOTS) begin
              go(S_DONE);
            end else begin
              sps_slot <= value[0:0];
              slot_taken <= 1'b1;
              sps_table[value[0:0]] <= '0;
              if (!high_profile) begin
                fail(CAUSE_UNSUPPORTED);
              end else begin
                go(V_SPS_CHROMA);
              end
            end
          end
          V_SPS_CHROMA: if (elem_valid) begin
            if (value > 32'd3) begin
              fail(CAUSE_HEADER);
            end else if (value != 32'd1) begin
              fail(CAUSE_UNSUPPORTED);
            end else begin
              go(V_SPS_WIDTH);
            end
          end
          V_SPS_WIDTH: if (elem_valid) begin
            luma_width <= (value > 32'd65535) ? 16'hFFFF : value[15:0];
            go(V_SPS_HEIGHT);
          end
          V_SPS_HEIGHT: if (elem_valid) begin
            luma_height <= (value > 32'd65535) ? 16'hFFFF : value[15:0];
            go(V_SPS_CONFORMANCE);
          end
          V_SPS_CONFORMANCE: if (elem_valid) begin
            counter <= 8'd4;
            go_if(value[0], V_SPS_CONFORMANCE_VALUE, V_SPS_DEPTH_LUMA);
          end
          V_SPS_CONFORMANCE_VALUE: if (elem_valid) begin
            counter <= counter - 8'd1;
            if (counter == 8'd1) begin
              go(V_SPS_DEPTH_LUMA);
            end
          end
          V_SPS_DEPTH_LUMA,
          V_SPS_DEPTH_CHROMA: if (elem_valid) begin
            if (value > 32'd8) begin
              fail(CAUSE_HEADER);
            end else if (value > 32'd2) begin
              fail(CAUSE_UNSUPPORTED);
            end else if (state == V_SPS_DEPTH_LUMA) begin
              sps_table[sps_slot].bit_depth_luma <= value[3:0];
              go(V_SPS_DEPTH_CHROMA);
            end else begin
              sps_table[sps_slot].bit_depth_chroma <= value[3:0];
              go(V_SPS_POC_BITS);
            end
          end
          V_SPS_POC_BITS: if (elem_valid) begin
            if (value > 32'd12) begin
              fail(CAUSE_HEADER);
            end else begin
              sps_table[sps_slot].poc_bits_minus4 <= value[3:0];
              go(V_SPS_ORDER_PRESENT);
            end
          end
          V_SPS_ORDER_PRESENT: if (elem_valid) begin
            counter <= value[0] ? 8'd0 : 8'(sub_layers);
            go(V_SPS_ORDER_DPB);
          end
          V_SPS_ORDER_DPB: if (elem_valid) begin
            if (value > 32'd15) begin
              fail(CAUSE_HEADER);
            end else begin
              sps_table[sps_slot].max_dpb_minus1 <= value[3:0];
              go(V_SPS_ORDER_REORDER);
            end
          end
          V_SPS_ORDER_REORDER: if (elem_valid) begin
            go(V_SPS_ORDER_LATENCY);
          end
          V_SPS_ORDER_LATENCY: if (elem_valid) begin
            counter <= counter + 8'd1;
            go_if((counter == 8'(sub_layers)), V_SPS_MIN_CB, V_SPS_ORDER_DPB);
          end
          V_SPS_MIN_CB: if (elem_valid) begin
            if (value > 32'd3) begin
              fail(CAUSE_HEADER);
            end else begin
              sps_table[sps_slot].min_cb_log2 <= value[2:0] + 3'd3;
              go(V_SPS_DIFF_CB);
            end
          end
          V_SPS_DIFF_CB: if (elem_valid) begin
            if (value > 32'd3 || (32'(sps.min_cb_log2) + value) < 32'd4 || (32'(sps.min_cb_log2) + value) > 32'd6) begin
              fail(CAUSE_HEADER);
            end else begin
              sps_table[sps_slot].ctb_log2 <= sps.min_cb_log2 + value[2:0];
              go(V_SPS_MIN_TB);
            end
          end
          V_SPS_MIN_TB: if (elem_valid) begin
            if (value > 32'd3 || (value + 32'd2) >= 32'(sps.min_cb_log2)) begin
              fail(CAUSE_HEADER);
            end else begin
              sps_table[sps_slot].min_tb_log2 <= value[2:0] + 3'd2;
              go(V_SPS_DIFF_TB);
            end
          end
          V_SPS_DIFF_TB: if (elem_valid) begin
            if (value > 32'd3 || (32'(sps.min_tb_log2) + value) > 32'd5 || (32'(sps.min_tb_log2) + value) > 32'(sps.ctb_log2)) begin
              fail(CAUSE_HEADER);
            end else begin
              sps_table[sps_slot].max_tb_log2 <= sps.min_tb_log2 + value[2:0];
              go(V_SPS_DEPTH_INTER);
            end
          end
          V_SPS_DEPTH_INTER,
          V_SPS_DEPTH_INTRA: if (elem_valid) begin
            if (value > 32'(sps.ctb_log2 - sps.min_tb_log2)) begin
              fail(CAUSE_HEADER);
            end else if (state == V_SPS_DEPTH_INTER) begin
              sps_table[sps_slot].depth_inter <= value[2:0];
              go(V_SPS_DEPTH_INTRA);
            end else begin
              sps_table[sps_slot].depth_intra <= value[2:0];
              go(V_SPS_SCALING);
            end
          end
          V_SPS_SCALING: if (elem_valid) begin
            if (value[0]) begin
              fail(CAUSE_UNSUPPORTED);
            end else begin
              go(V_SPS_AMP_SAO_PCM);
            end
          end
          V_SPS_AMP_SAO_PCM: if (elem_valid) begin
            sps_table[sps_slot].amp <= value[2];
            if (value[1:0] != 2'd0) begin
              fail(CAUSE_UNSUPPORTED);
            end else begin
              go(V_SPS_RPS_COUNT);
            end
          end
          V_SPS_RPS_COUNT: if (elem_valid) begin
            if (value > 32'd64) begin
              fail(CAUSE_HEADER);
            end else begin
              sps_table[sps_slot].rps_count <= value[6:0];
              rps_index <= '0;
              rps_in_slice <= 1'b0;
              go_if((value == 32'd0), V_SPS_LONG_TERM, V_RPS_INTER);
            end
          end
          V_SPS_LONG_TERM: if (elem_valid) begin
            if (value[0]) begin
              fail(CAUSE_UNSUPPORTED);
            end else begin
              go(V_SPS_TMVP);
            end
          end
          V_SPS_TMVP: if (elem_valid) begin
            sps_table[sps_slot].temporal_mvp <= value[1];
            go(V_SPS_COMMIT);
          end
          V_SPS_COMMIT: begin
            if (luma_width == 16'd0 || luma_height == 16'd0 || (luma_width & cb_mask) != 16'd0 || (luma_height & cb_mask) != 16'd0) begin
              fail(CAUSE_HEADER);
            end else if (luma_width > 16'd3840 || luma_height > 16'd2160) begin
              fail(CAUSE_UNSUPPORTED);
            end else begin
              sps_table[sps_slot].width_units <= width_ctbs[7:0];
              sps_table[sps_slot].width_min_cb <= luma_width[12:3];
              sps_table[sps_slot].height_min_cb <= luma_height[12:3];
              sps_table[sps_slot].height_units <= height_ctbs[7:0];
              go(V_SPS_COMMIT_SIZE);
            end
          end
          V_SPS_COMMIT_SIZE: begin
            sps_table[sps_slot].address_bits <= 4'(ceil_log2(pic_size_product));
            sps_table[sps_slot].valid <= 1'b1;
            go(S_DONE);
          end

          // HEVC SHORT-TERM SETS
          V_RPS_INTER: begin
            if (rps_index == 7'd0) begin
              go(V_RPS_NEGATIVE);
            end else if (elem_valid) begin
              if (value[0]) begin
                fail(CAUSE_UNSUPPORTED);
              end else begin
                go(V_RPS_NEGATIVE);
              end
            end
          end
          V_RPS_NEGATIVE: if (elem_valid) begin
            if (value > 32'(sps.max_dpb_minus1)) begin
              fail(CAUSE_HEADER);
            end else begin
              rps_negative <= value[4:0];
              go(V_RPS_POSITIVE);
            end
          end
          V_RPS_POSITIVE: if (elem_valid) begin
            if (value > 32'(sps.max_dpb_minus1) - 32'(rps_negative)) begin
              fail(CAUSE_HEADER);
            end else begin
              counter <= 8'(rps_negative) + value[7:0];
              if (rps_negative == 5'd0 && value == 32'd0) begin
                rps_index <= rps_index + 7'd1;
                if (rps_in_slice) begin
                  go(V_SL_TMVP);
                end else begin
                  go_if((rps_index + 7'd1 == sps.rps_count), V_SPS_LONG_TERM, V_RPS_INTER);
                end
              end else begin
                go(V_RPS_DELTA);
              end
            end
          end
          V_RPS_DELTA: if (elem_valid) begin
            if (value > 32'd32767) begin
              fail(CAUSE_HEADER);
            end else begin
              go(V_RPS_USED);
            end
          end
          V_RPS_USED: if (elem_valid) begin
            counter <= counter - 8'd1;
            if (counter != 8'd1) begin
              go(V_RPS_DELTA);
            end else begin
              rps_index <= rps_index + 7'd1;
              if (rps_in_slice) begin
                go(V_SL_TMVP);
              end else begin
                go_if((rps_index + 7'd1 == sps.rps_count), V_SPS_LONG_TERM, V_RPS_INTER);
              end
            end
          end

          // HEVC PPS
          V_PPS_ID: if (elem_valid) begin
            if (value > 32'd63) begin
              fail(CAUSE_HEADER);
            end else if (value >= PPS_SLOTS) begin
              go(S_DONE);
            end else begin
              pps_slot <= value[1:0];
              slot_taken <= 1'b1;
              pps_table[value[1:0]] <= '0;
              go(V_PPS_SPS_ID);
            end
          end
          V_PPS_SPS_ID: if (elem_valid) begin
            if (value > 32'd15) begin
              fail(CAUSE_HEADER);
            end else begin
              pps_table[pps_slot].sps_id <= value[4:0];
              go(V_PPS_FLAGS_A);
            end
          end
          V_PPS_FLAGS_A: if (elem_valid) begin
            pps_table[pps_slot].dependent_enabled <= value[6];
            pps_table[pps_slot].output_flag_present <= value[5];
            pps_table[pps_slot].extra_bits <= value[4:2];
            pps_table[pps_slot].sign_hiding <= value[1];
            pps_table[pps_slot].cabac_init_present <= value[0];
            go(V_PPS_REF_L0);
          end
          V_PPS_REF_L0: if (elem_valid) begin
            if (value > 32'd14) begin
              fail(CAUSE_HEADER);
            end else begin
              pps_table[pps_slot].num_ref_l0 <= value[4:0];
              go(V_PPS_REF_L1);
            end
          end
          V_PPS_REF_L1: if (elem_valid) begin
            if (value > 32'd14) begin
              fail(CAUSE_HEADER);
            end else begin
              go(V_PPS_QP);
            end
          end
          V_PPS_QP: if (elem_valid) begin
            if (outside(signed_value, -64, 25)) begin
              fail(CAUSE_HEADER);
            end else begin
              pps_table[pps_slot].init_qp <= 7'(signed_value + 32'sd26);
              go(V_PPS_FLAGS_B);
            end
          end
          V_PPS_FLAGS_B: if (elem_valid) begin
            pps_table[pps_slot].transform_skip <= value[1];
            pps_table[pps_slot].cu_qp_delta <= value[0];
            go_if(value[0], V_PPS_QP_DEPTH, V_PPS_CB);
          end
          V_PPS_QP_DEPTH: if (elem_valid) begin
            if (value > 32'd3) begin
              fail(CAUSE_HEADER);
            end else begin
              pps_table[pps_slot].cu_qp_depth <= value[1:0];
              go(V_PPS_CB);
            end
          end
          V_PPS_CB,
          V_PPS_CR: if (elem_valid) begin
            if (outside(signed_value, -12, 12)) begin
              fail(CAUSE_HEADER);
            end else begin
              go_if((state == V_PPS_CB), V_PPS_CR, V_PPS_FLAGS_C);
            end
          end
          V_PPS_FLAGS_C: if (elem_valid) begin
            pps_table[pps_slot].chroma_offsets_present <= value[5];
            pps_table[pps_slot].transquant_bypass <= value[2];
            pps_table[pps_slot].entropy_sync <= value[0];
            if (value[4] || value[1]) begin
              fail(CAUSE_UNSUPPORTED);
            end else begin
              go(V_PPS_FLAGS_D);
            end
          end
          V_PPS_FLAGS_D: if (elem_valid) begin
            pps_table[pps_slot].loop_filter_across <= value[1];
            go_if(value[0], V_PPS_DEBLOCK, V_PPS_SCALING);
          end
          V_PPS_DEBLOCK: if (elem_valid) begin
            pps_table[pps_slot].deblock_override <= value[1];
            pps_table[pps_slot].deblock_disabled <= value[0];
            go_if(value[0], V_PPS_SCALING, V_PPS_BETA);
          end
          V_PPS_BETA,
          V_PPS_TC: if (elem_valid) begin
            if (outside(signed_value, -6, 6)) begin
              fail(CAUSE_HEADER);
            end else begin
              go_if((state == V_PPS_BETA), V_PPS_TC, V_PPS_SCALING);
            end
          end
          V_PPS_SCALING,
          V_PPS_LISTS_MOD: if (elem_valid) begin
            if (value[0]) begin
              fail(CAUSE_UNSUPPORTED);
            end else begin
              go_if((state == V_PPS_SCALING), V_PPS_LISTS_MOD, V_PPS_MERGE_LEVEL);
            end
          end
          V_PPS_MERGE_LEVEL: if (elem_valid) begin
            go(V_PPS_HEADER_EXTENSION);
          end
          V_PPS_HEADER_EXTENSION: if (elem_valid) begin
            pps_table[pps_slot].header_extension <= value[0];
            pps_table[pps_slot].valid <= 1'b1;
            go(S_DONE);
          end

          // HEVC SLICE SEGMENT
          V_SL_FIRST: if (elem_valid) begin
            first_slice <= value[0];
            first_known <= value[0];
            first_address <= '0;
            address_large <= 1'b0;
            if (value[0]) begin
              independent_seen <= 1'b0;
            end
            go_if(irap, V_SL_NO_OUTPUT, V_SL_PPS);
          end
          V_SL_NO_OUTPUT: if (elem_valid) begin
            go(V_SL_PPS);
          end
          V_SL_PPS: if (elem_valid) begin
            if (value > 32'd63) begin
              fail(CAUSE_HEADER);
            end else if (value >= PPS_SLOTS) begin
              fail(CAUSE_UNSUPPORTED);
            end else begin
              pps_slot <= value[1:0];
              go(S_CHECK_PPS);
            end
          end
          V_SL_DEPENDENT: if (elem_valid) begin
            work.dependent <= value[0];
            go(V_SL_ADDRESS);
          end
          V_SL_ADDRESS: begin
            if (sps.address_bits == 4'd0 || elem_valid) begin
              first_address <= (sps.address_bits == 4'd0) ? 16'd0 : value[15:0];
              if (sps.address_bits != 4'd0 && value[15:0] >= pic_size) begin
                fail(CAUSE_HEADER);
              end else if (work.dependent) begin
                first_known <= 1'b1;
                if (!independent_seen) begin
                  fail(CAUSE_HEADER);
                end else begin
                  go_entry_points();
                end
              end else begin
                first_known <= 1'b1;
                go(V_SL_EXTRA);
              end
            end
          end
          V_SL_EXTRA: begin
            first_known <= 1'b1;
            if (pps.extra_bits == 3'd0 || elem_valid) begin
              go(V_SL_TYPE);
            end
          end
          V_SL_TYPE: if (elem_valid) begin
            if (value > 32'd2) begin
              fail(CAUSE_HEADER);
            end else if (value == 32'd0) begin
              fail(CAUSE_UNSUPPORTED);
            end else begin
              work.slice_type <= (value == 32'd1) ? 2'd0 : 2'd2;
              go(V_SL_OUTPUT);
            end
          end
          V_SL_OUTPUT: begin
            if (!pps.output_flag_present || elem_valid) begin
              go(V_SL_POC);
            end
          end
          V_SL_POC: begin
            slice_tmvp <= 1'b0;
            if (idr) begin
              poc_lsb <= '0;
              go(V_SL_OVERRIDE);
            end else if (elem_valid) begin
              poc_lsb <= value[15:0];
              go(V_SL_RPS_FLAG);
            end
          end
          V_SL_RPS_FLAG: if (elem_valid) begin
            rps_in_slice <= 1'b1;
            rps_index <= sps.rps_count;
            if (!value[0]) begin
              go(V_RPS_INTER);
            end else if (sps.rps_count == 7'd0) begin
              fail(CAUSE_HEADER);
            end else begin
              go(V_SL_RPS_INDEX);
            end
          end
          V_SL_RPS_INDEX: begin
            if (sps.rps_count == 7'd1) begin
              go(V_SL_TMVP);
            end else if (elem_valid) begin
              if (value >= 32'(sps.rps_count)) begin
                fail(CAUSE_HEADER);
              end else begin
                go(V_SL_TMVP);
              end
            end
          end
          V_SL_TMVP: begin
            if (!sps.temporal_mvp) begin
              go(V_SL_OVERRIDE);
            end else if (elem_valid) begin
              slice_tmvp <= value[0];
              go(V_SL_OVERRIDE);
            end
          end
          V_SL_OVERRIDE: begin
            work.num_ref_l0 <= pps.num_ref_l0;
            if (work.slice_type == 2'd2) begin
              work.num_ref_l0 <= '0;
              work.init_set <= 2'd0;
              work.max_merge_cand <= 3'd5;
              go(V_SL_QP);
            end else if (elem_valid) begin
              work.init_set <= 2'd1;
              go_if(value[0], V_SL_REF_L0, V_SL_CABAC_INIT);
            end
          end
          V_SL_REF_L0: if (elem_valid) begin
            if (value > 32'd14) begin
              fail(CAUSE_HEADER);
            end else begin
              work.num_ref_l0 <= value[4:0];
              go(V_SL_CABAC_INIT);
            end
          end
          V_SL_CABAC_INIT: begin
            if (!pps.cabac_init_present) begin
              go(V_SL_COLLOCATED);
            end else if (elem_valid) begin
              work.init_set <= value[0] ? 2'd2 : 2'd1;
              go(V_SL_COLLOCATED);
            end
          end
          V_SL_COLLOCATED: begin
            if (!slice_tmvp || work.num_ref_l0 == 5'd0) begin
              go(V_SL_MERGE);
            end else if (elem_valid) begin
              if (value > 32'(work.num_ref_l0)) begin
                fail(CAUSE_HEADER);
              end else begin
                go(V_SL_MERGE);
              end
            end
          end
          V_SL_MERGE: if (elem_valid) begin
            if (value > 32'd4) begin
              fail(CAUSE_HEADER);
            end else begin
              work.max_merge_cand <= 3'd5 - value[2:0];
              go(V_SL_QP);
            end
          end
          V_SL_QP: if (elem_valid) begin
            if (slice_qp > 10'sd51 || qp_above_floor < 10'sd0 || outside(signed_value, -128, 127)) begin
              fail(CAUSE_HEADER);
            end else begin
              work.qp <= 7'(slice_qp);
              go_if(pps.chroma_offsets_present, V_SL_CB, V_SL_DEBLOCK_OVERRIDE);
            end
          end
          V_SL_CB,
          V_SL_CR: if (elem_valid) begin
            if (outside(signed_value, -12, 12)) begin
              fail(CAUSE_HEADER);
            end else begin
              go_if((state == V_SL_CB), V_SL_CR, V_SL_DEBLOCK_OVERRIDE);
            end
          end
          V_SL_DEBLOCK_OVERRIDE: begin
            deblock_disabled <= pps.deblock_disabled;
            if (!pps.deblock_override) begin
              go(V_SL_LOOP_FILTER);
            end else if (elem_valid) begin
              go_if(value[0], V_SL_DEBLOCK_DISABLE, V_SL_LOOP_FILTER);
            end
          end
          V_SL_DEBLOCK_DISABLE: if (elem_valid) begin
            deblock_disabled <= value[0];
            go_if(value[0], V_SL_LOOP_FILTER, V_SL_BETA);
          end
          V_SL_BETA,
          V_SL_TC: if (elem_valid) begin
            if (outside(signed_value, -6, 6)) begin
              fail(CAUSE_HEADER);
            end else begin
              go_if((state == V_SL_BETA), V_SL_TC, V_SL_LOOP_FILTER);
            end
          end
          V_SL_LOOP_FILTER: begin
            if (!pps.loop_filter_across || deblock_disabled) begin
              go_entry_points();
            end else if (elem_valid) begin
              go_entry_points();
            end
          end
          V_SL_ENTRY_COUNT: if (elem_valid) begin
            if (value >= 32'(sps.height_units)) begin
              fail(CAUSE_HEADER);
            end else begin
              work.num_entry_points <= value[7:0];
              if (value == 32'd0) begin
                go_extension();
              end else begin
                go(V_SL_OFFSET_LENGTH);
              end
            end
          end
          V_SL_OFFSET_LENGTH: if (elem_valid) begin
            if (value > 32'd31) begin
              fail(CAUSE_HEADER);
            end else begin
              offset_length <= value[4:0];
              go(V_SL_OFFSET_SKIP);
            end
          end
          V_SL_OFFSET_SKIP: begin
            entry_section <= bit_pos;
            go_extension();
          end
          V_SL_EXTENSION_LENGTH: if (elem_valid) begin
            if (value > 32'd256) begin
              fail(CAUSE_HEADER);
            end else begin
              counter <= value[7:0];
              extension_long <= value[8];
              go(V_SL_EXTENSION_SKIP);
            end
          end
          V_SL_EXTENSION_SKIP: begin
            go(V_SL_ALIGN);
          end
          V_SL_ALIGN: if (elem_valid) begin
            work.field_pic <= 1'b0;
            work.bottom_field <= 1'b0;
            work.wpp <= pps.entropy_sync;
            if (!pps.entropy_sync) begin
              work.num_entry_points <= '0;
            end
            work.new_pic <= !slice_seen || (!work.dependent && (first_slice || poc_lsb != previous_poc_lsb));
            go(S_CHECK_END);
          end

          // The last element may have run past the NAL end.
          S_CHECK_END: begin
            go(S_SLICE_OUT);
          end

          // SLICE OUTPUT
          // Both headers end with a byte alignment, so the reader rests on the first byte of
          // slice data until the descriptor is written.
          S_SLICE_OUT: begin
            if (!slice_valid) begin
              slice_valid <= 1'b1;
              descriptor.nal_index <= nal_index;
              descriptor.standard <= work.standard;
              descriptor.new_pic <= work.new_pic;
              descriptor.slice_type <= work.slice_type;
              descriptor.init_set <= work.init_set;
              descriptor.qp <= work.qp;
              descriptor.first_addr <= first_address;
              descriptor.data_start <= bit_pos[22:3];
              descriptor.num_ref_l0 <= work.num_ref_l0;
              descriptor.field_pic <= work.field_pic;
              descriptor.bottom_field <= work.bottom_field;
              descriptor.dependent <= work.dependent;
              descriptor.wpp <= work.wpp;
              descriptor.num_entry_points <= work.num_entry_points;
              descriptor.max_merge_cand <= work.max_merge_cand;
              descriptor.pic_width <= sps.width_units;

              // Geometry and coding tools straight from the parameter sets, which stay
              // selected until the next slice header names its PPS
              if (cfg_standard) begin
                descriptor.pic_height <= sps.height_units;
                descriptor.pic_width_min_cb <= sps.width_min_cb;
                descriptor.pic_height_min_cb <= sps.height_min_cb;
                descriptor.edge_width <= sps.width_min_cb[2:0] & edge_mask;
                descriptor.edge_height <= sps.height_min_cb[2:0] & edge_mask;
                descriptor.direct_8x8_inference <= 1'b0;
                descriptor.ctb_log2 <= sps.ctb_log2;
                descriptor.min_cb_log2 <= sps.min_cb_log2;
                descriptor.min_tb_log2 <= sps.min_tb_log2;
                descriptor.max_tb_log2 <= sps.max_tb_log2;
                descriptor.max_th_depth_inter <= sps.depth_inter;
                descriptor.max_th_depth_intra <= sps.depth_intra;
                descriptor.amp <= sps.amp;
                descriptor.sign_hiding <= pps.sign_hiding;
                descriptor.cu_qp_delta <= pps.cu_qp_delta;
                descriptor.diff_cu_qp_delta_depth <= pps.cu_qp_depth;
                descriptor.transquant_bypass <= pps.transquant_bypass;
                descriptor.transform_skip <= pps.transform_skip;
                descriptor.bit_depth_luma <= sps.bit_depth_luma;
                descriptor.bit_depth_chroma <= sps.bit_depth_chroma;
              end else begin
                descriptor.pic_height <= (sps.frame_mbs_only || work.field_pic) ? sps.height_units : 8'(sps.height_units << 1);
                descriptor.pic_width_min_cb <= {1'b0, sps.width_units, 1'b0};
                descriptor.pic_height_min_cb <= {1'b0, sps.height_units, 1'b0};
                descriptor.edge_width <= '0;
                descriptor.edge_height <= '0;
                descriptor.direct_8x8_inference <= sps.direct_8x8;
              end

              descriptor.seq <= seq_count;
              descriptor.dependent_enabled <= cfg_standard && pps.dependent_enabled;
              descriptor.slice_addr <= (cfg_standard && work.dependent) ? independent_addr : first_address;
              if (!(cfg_standard && work.dependent)) begin
                independent_addr <= first_address;
              end
              descriptor.spare[0] <= cfg_standard && work.wpp && (work.num_entry_points != 8'd0) && log_overflowed;
              if (work.new_pic && slice_seen) begin
                descriptor.pic_num <= pic_count + 8'd1;
                pic_count <= pic_count + 8'd1;
              end else begin
                descriptor.pic_num <= pic_count;
              end
              seq_count <= seq_count + 8'd1;
              slice_seen <= 1'b1;
              previous_frame_num <= frame_num;
              previous_poc_lsb <= poc_lsb;
              previous_idr_pic_id <= idr_pic_id;
              previous_field <= work.field_pic;
              previous_bottom <= work.bottom_field;
              if (cfg_standard && !work.dependent) begin
                independent_seen <= 1'b1;
              end
              if (cfg_standard && work.wpp && work.num_entry_points != 8'd0 && !log_overflowed) begin
                go(V_EP_HEADER);
              end else begin
                go(S_DONE);
              end
            end
          end

          // ENTRY POINTS
          V_EP_HEADER: begin
            if (!slice_valid) begin
              go(V_EP_HEADER_WAIT);
            end
          end
          V_EP_HEADER_WAIT: begin
            if (header_done) begin
              entry_raw <= data_raw;
              entry_row <= 8'd1;
              go(V_EP_SEEK);
            end
          end
          V_EP_SEEK: begin
            go(V_EP_READ);
          end
          V_EP_READ: if (elem_valid) begin
            entry_raw <= entry_raw + value[19:0] + 20'd1;
            entry_stored <= nal_pos + entry_raw + value[19:0] + 20'd1;
            go(V_EP_WAIT);
          end
          V_EP_WAIT: begin
            if (entry_done) begin
              entry_row <= entry_row + 8'd1;
              if (entry_row == work.num_entry_points) begin
                go(S_DONE);
              end else if (give_up) begin
                go(V_EP_WAIT);
              end else begin
                go(V_EP_READ);
              end
            end
          end

          // END OF NAL
          S_FAIL: begin
            if (is_slice) begin
              independent_seen <= 1'b0;
              hdr_rec_valid <= 1'b1;
              record_standard <= cfg_standard;
              record_address <= (fail_unsupported && first_known) ? first_address : 16'hFFFF;
            end else if (is_sps && slot_taken) begin
              sps_table[sps_slot].valid <= fail_unsupported;
              sps_table[sps_slot].unsupported <= fail_unsupported;
            end else if (is_pps && slot_taken) begin
              pps_table[pps_slot].valid <= fail_unsupported;
              pps_table[pps_slot].unsupported <= fail_unsupported;
            end
            go(S_DONE);
          end
          // a record waits here until the tracker takes it
          S_DONE: begin
            if (!hdr_rec_valid || hdr_rec_ready)
              go(S_IDLE);
          end
          default: begin
            go(S_IDLE);
          end
        endcase
      end
    end
  end

  // READER CONTROL
  always_comb begin
    case (element_seek_source)
      SEEK_OFFSETS: seek_bit = bit_pos + entry_bits;
      SEEK_EXTENSION: seek_bit = bit_pos + {11'd0, extension_long, counter, 3'b000};
      SEEK_ENTRIES: seek_bit = entry_section;
      default: seek_bit = {nal_pos, 3'b000} + (cfg_standard ? 23'd16 : 23'd8);
    endcase
  end

  assign header_request = (state == V_EP_HEADER) && !slice_valid;
  assign data_offset = descriptor.data_start - nal_pos;
  // Each entry is requested once, in the first cycle of its wait.
  logic wait_started;
  assign entry_request = (state == V_EP_WAIT) && !wait_started;

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_started <= 1'b0;
    end else begin
      wait_started <= (state == V_EP_WAIT) && !entry_done;
    end
  end

  // GIVE UP
  // Waiting pins the entry-point words, so the parser stops correcting before the buffer
  // is full and the remaining rows start where the rows above end.
  logic [15:0] held_words;
  logic give_up;
  assign held_words = write_wpos - parse_wpos;
  always_ff @(posedge clk) begin
    if (rst) begin
      give_up <= 1'b0;
    end else if (state == S_IDLE) begin
      give_up <= 1'b0;
    end else if (state >= V_EP_HEADER && held_words >= BUFFER_GIVE_UP) begin
      give_up <= 1'b1;
    end
  end
  assign entry_serial = give_up;

  // BUFFER HOLD
  // When idle the next NAL can only start at or after the write position. After the give-up
  // the remaining offsets are not read, and the entry section is let go once the last read
  // is over. Holding it would stop a long slice for good, because its serial entries fill
  // the dispatcher's entry queue and the row whose end frees a place needs that space.
  logic hold_free;
  assign hold_free = (state == S_IDLE) || (give_up && (state == V_EP_WAIT || state == S_DONE));

  always_ff @(posedge clk) begin
    if (rst) begin
      parse_wpos <= '0;
    end else if (hold_free) begin
      parse_wpos <= nal_valid ? nal_start.start[19:4] : write_wpos;
    end else if (state == S_START) begin
      // The reader takes its seek to the new NAL only at the end of this state, so its
      // position still lies in the previous NAL, which can be longer than the buffer.
      parse_wpos <= nal_pos[19:4];
    end else if (state >= V_EP_HEADER) begin
      parse_wpos <= entry_section[22:7];
    end else begin
      parse_wpos <= bit_pos[22:7];
    end
  end

  // SLICE DESCRIPTOR
  // Fields that neither standard's supported subset can set are tied off here.
  always_comb begin
    slice_desc = descriptor;
    slice_desc.num_ref_l1 = '0;
    slice_desc.transform_8x8 = 1'b0;
    slice_desc.direct_spatial = 1'b0;
    slice_desc.sao_luma = 1'b0;
    slice_desc.sao_chroma = 1'b0;
    slice_desc.mvd_l1_zero = 1'b0;
    slice_desc.spare[6:1] = '0;
  end

  slice_data_aligned: assert property (@(posedge clk) disable iff (rst)
    state == S_SLICE_OUT |-> bit_pos[2:0] == 3'd0);

  // HEADER RECORD
  // The parser waits in S_DONE until the record is taken, so the counters still hold the
  // values of the failed slice.
  assign hdr_rec.cause = fail_unsupported ? CAUSE_UNSUPPORTED : CAUSE_HEADER;
  assign hdr_rec.source = SOURCE_PARSER;
  assign hdr_rec.standard = record_standard;
  assign hdr_rec.pic_num = pic_count;
  assign hdr_rec.first_addr = record_address;
  assign hdr_rec.last_addr = record_address;
  assign hdr_rec.element = 8'd0;
  assign hdr_rec.seq = seq_count;

  assign idle = (state == S_IDLE) && !slice_valid && !entry_valid && !hdr_rec_valid;
  assign clk_req = !idle || nal_valid || nal_end_valid || ep_valid || end_seen || entry_active || reader_active
    || (parse_wpos != write_wpos) || (write_wpos != bs_wr_wpos);

endmodule
