// Shared sizes and transfer formats of the Propus-SED units.
package sed_pkg;

  // SIZES
  localparam int NUM_ENGINES = 4;
  localparam int NUM_READERS = NUM_ENGINES + 1;
  localparam int BS_READ_LATENCY = 4;
  localparam int CL_READ_LATENCY = 2;
  localparam int CTX_WORDS = 128;

  typedef logic [19:0] bpos_t;

  // RECORD CAUSES AND SOURCES
  localparam logic [3:0] CAUSE_RANGE = 4'd1;
  localparam logic [3:0] CAUSE_DECODE = 4'd2;
  localparam logic [3:0] CAUSE_HEADER = 4'd3;
  localparam logic [3:0] CAUSE_UNSUPPORTED = 4'd4;
  localparam logic [3:0] CAUSE_GAP = 4'd5;
  localparam logic [3:0] CAUSE_OVERLAP = 4'd6;
  localparam logic [3:0] CAUSE_INHERITED = 4'd7;
  localparam logic [2:0] SOURCE_PARSER = 3'd6;
  localparam logic [2:0] SOURCE_TRACKER = 3'd7;

  typedef struct packed {
    logic [3:0] cause;
    logic [2:0] source;
    logic standard;
    logic [7:0] pic_num;
    logic [15:0] first_addr;
    logic [15:0] last_addr;
    logic [7:0] element;
    logic [7:0] seq;
  } record_t;

  // STREAM INPUT
  typedef struct packed {
    logic last;
    logic [3:0] keep;
    logic [31:0] data;
  } es_word_t;

  // SCANNER EVENTS
  typedef struct packed {
    logic [7:0] index;
    logic [15:0] hdr;
    bpos_t start;
  } nal_start_t;

  typedef struct packed {
    logic [7:0] index;
    bpos_t end_pos;
  } nal_end_t;

  typedef struct packed {
    logic [7:0] index;
    logic [19:0] raw_offset;
    logic nal_begin;              // NAL index opened, its log restarts
    logic removed;                // byte removed at raw_offset
  } ep_t;

  // SLICE DESCRIPTOR
  typedef struct packed {
    logic [7:0] seq;
    logic [7:0] pic_num;
    logic [7:0] nal_index;
    logic standard;                 // 0 H.264, 1 HEVC
    logic new_pic;
    logic [1:0] slice_type;         // 0 P, 1 B, 2 I
    logic [1:0] init_set;
    logic signed [6:0] qp;          // SliceQpY
    logic [15:0] first_addr;
    logic [7:0] pic_width;          // in MBs or CTUs
    logic [7:0] pic_height;         // in MBs (per field) or CTUs
    bpos_t data_start;              // first byte of slice data
    logic [15:0] slice_addr;        // address of the independent segment
    logic [9:0] pic_width_min_cb;   // luma samples / 8
    logic [9:0] pic_height_min_cb;
    logic [2:0] edge_width;         // (width % CtbSizeY) / 8, 0 for whole CTBs
    logic [2:0] edge_height;
    logic [4:0] num_ref_l0;         // num_ref_idx_l0_active_minus1
    logic [4:0] num_ref_l1;
    // H.264
    logic field_pic;
    logic bottom_field;
    logic transform_8x8;
    logic direct_8x8_inference;
    logic direct_spatial;
    // HEVC
    logic dependent;
    logic wpp;
    logic [7:0] num_entry_points;
    logic [2:0] ctb_log2;
    logic [2:0] min_cb_log2;
    logic [2:0] min_tb_log2;
    logic [2:0] max_tb_log2;
    logic [2:0] max_th_depth_inter;
    logic [2:0] max_th_depth_intra;
    logic amp;
    logic sign_hiding;
    logic cu_qp_delta;
    logic [1:0] diff_cu_qp_delta_depth;
    logic transquant_bypass;
    logic transform_skip;
    logic sao_luma;
    logic sao_chroma;
    logic [2:0] max_merge_cand;
    logic mvd_l1_zero;
    logic [3:0] bit_depth_luma;     // minus 8
    logic [3:0] bit_depth_chroma;
    logic dependent_enabled;        // dependent_slice_segments_enabled_flag
    logic [6:0] spare;              // bit 0: more than 32 removed bytes, rows run one after another
  } slice_desc_t;

  typedef struct packed {
    logic [7:0] seq;
    logic [7:0] row;
    logic serial;                   // start where the row above ends, start unused
    bpos_t start;
  } entry_t;

  // ENGINE JOBS
  typedef struct packed {
    slice_desc_t desc;
    bpos_t start;                   // first byte of this job's data
    logic [15:0] start_addr;        // first MB or CTU of this job
    logic [7:0] row;                // wavefront row within the slice
    logic ctx_from_ckpt;            // contexts from a checkpoint, else from the init table
    logic [1:0] ckpt_load_slot;
    logic ckpt_save;                // save a checkpoint after the row's second CTU
    logic ckpt_save_segment;        // save a checkpoint at the segment end, for a dependent segment
    logic [1:0] ckpt_save_slot;
    logic line_owner;
    logic line_id;
    logic end_known;
    bpos_t end_pos;                 // NAL end, when known at launch
    logic row_end_pending;          // the entry point of the row below will bound this row
  } launch_t;

  typedef struct packed {
    logic bounded;                  // the row below has an entry point, which ends this row
    bpos_t end_pos;                 // that entry point, or the NAL end before it
  } row_end_t;

  localparam logic [1:0] DONE_OK = 2'd0;
  localparam logic [1:0] DONE_ERROR = 2'd1;
  localparam logic [1:0] DONE_NEEDS_LINE = 2'd2;
  localparam logic [1:0] DONE_SQUASHED = 2'd3;

  typedef struct packed {
    logic [1:0] status;
    logic [15:0] last_addr;
    logic [23:0] bin_count;
  } done_t;

  typedef struct packed {
    logic [1:0] set;
    logic [5:0] qp;
    logic [6:0] words;
  } init_req_t;

  typedef struct packed {
    logic [7:0] id;
    logic [15:0] value;
    logic [15:0] addr;
  } elem_t;

  localparam logic [1:0] RETIRE_OK = 2'd0;
  localparam logic [1:0] RETIRE_ERROR = 2'd1;
  localparam logic [1:0] RETIRE_INHERITED = 2'd2;

  typedef struct packed {
    logic [7:0] seq;
    logic [7:0] pic_num;
    logic standard;
    logic new_pic;
    logic [1:0] status;
    logic [15:0] first_addr;
    logic [15:0] last_addr;
    logic [7:0] pic_width;
    logic [7:0] pic_height;
    logic [2:0] ctb_log2;
    logic field_pic;
    logic bottom_field;
    logic [9:0] pic_width_min_cb;   // luma samples / 8
    logic [9:0] pic_height_min_cb;
    logic [23:0] bin_count;
  } retire_t;

endpackage
