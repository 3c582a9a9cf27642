Syntax specification
====================

The engines and the header parser decode a defined subset of H.264 (ITU-T H.264,
CABAC slices) and HEVC (ITU-T H.265, Main and Main 10). Every element inside the subset
is decoded exactly as the standards describe it, with their binarizations, context index
increments and bypass and terminate bins, so that real streams decode. An element outside
the subset stops the slice with an unsupported record (cause 4). Clause numbers below are
those of the standards.

The reference model in ``model/`` implements this document. When the two disagree the
model is corrected, because the RTL and the test cases are built from the same text.

Arithmetic decoding engine
--------------------------

Both standards use the same engine: a 9-bit range, a 9-bit offset, the 64x4 rangeTabLPS,
transIdxLps and transIdxMps tables, renormalization one bit at a time, the bypass
decision and the terminate decision (H.264 clause 9.3.3.2, HEVC clause 9.3.4.3). The
engine is initialized at the first byte of every job (slice, segment or wavefront
substream) by reading 9 bits into the offset, with the range set to 510.

A context is 7 bits, ``{valMPS, pStateIdx[5:0]}``. Contexts are initialized from the
(m, n) pairs of the initialization table for the job's set and SliceQpY:

``preCtxState = Clip3(1, 126, ((m * Clip3(0, 51, SliceQpY)) >> 4) + n)``,
``valMPS = preCtxState > 63``, ``pStateIdx = valMPS ? preCtxState - 64 : 63 - preCtxState``.

The pairs are the standards' initialization values (H.264 Tables 9-12 to 9-33, HEVC
Tables 9-5 to 9-37, where software converts initValue to ``m = slopeIdx * 5 - 45`` and
``n = (offsetIdx << 3) - 16``). The table is loaded by software, so the hardware does not
depend on the values. Note that the model's table, which the test cases load, holds the
standard's values for H.264 I slices and cabac_init_idc 1, and repeats the cabac_init_idc 1
values in sets 0 and 2. Encoder and model use the same table, so the cases stay
consistent, but production software must load the standard's sets 0 and 2.

Init table sets:

=======  ==========================  ==============================
set      H.264                       HEVC
=======  ==========================  ==============================
0        cabac_init_idc 0 (P)        initType 0 (I slices)
1        cabac_init_idc 1 (P)        initType 1 (P, cabac_init_flag 0)
2        cabac_init_idc 2 (P)        initType 2 (P, cabac_init_flag 1)
3        I slices                    not used
=======  ==========================  ==============================

Context index map
~~~~~~~~~~~~~~~~~

H.264 contexts use the standard's ctxIdx directly. An engine initializes words 0 to 44
(contexts 0 to 404), which cover every context of the subset, frame and field.

HEVC contexts use the enumeration below. An engine initializes words 0 to 19 (contexts 0
to 179). Every context range that one element uses in one transform block lies in at most
two context words, so it fits the two-word window. Reserved slots are initialized like any
other and never read.

=====  =====  ==========================================  ================================
first  count  element                                     ctxInc in the standard
=====  =====  ==========================================  ================================
0      3      split_cu_flag                               0..2
3      1      cu_transquant_bypass_flag                   0
4      3      cu_skip_flag                                0..2
7      1      pred_mode_flag                              0
8      4      part_mode                                   0..3
12     1      prev_intra_luma_pred_flag                   0
13     1      intra_chroma_pred_mode                      0
14     1      merge_flag                                  0
15     1      merge_idx                                   0
16     2      ref_idx_l0                                  0..1
18     1      mvp_l0_flag                                 0
19     1      abs_mvd_greater0_flag                       0
20     1      abs_mvd_greater1_flag                       0
21     1      rqt_root_cbf                                0
22     3      split_transform_flag                        0..2
25     2      cbf_luma                                    0..1
27     4      cbf_cb and cbf_cr (shared)                  0..3
31     2      cu_qp_delta_abs                             0..1
33     2      transform_skip_flag (luma, chroma)          0 for each colour component
35     10     reserved
45     18     last_sig_coeff_x_prefix                     0..17
63     18     last_sig_coeff_y_prefix                     0..17
81     4      coded_sub_block_flag                        0..3
85     5      reserved
90     24     coeff_abs_level_greater1_flag               0..23
114    6      coeff_abs_level_greater2_flag               0..5
120    6      reserved
126    9      sig_coeff_flag, sigCtx 0..8                 0..8
135    9      sig_coeff_flag, sigCtx 9..14, 3 reserved    9..14
144    9      sig_coeff_flag, sigCtx 15..20, 3 reserved   15..20
153    9      sig_coeff_flag, sigCtx 21..26, 3 reserved   21..26
162    9      sig_coeff_flag, chroma sigCtx 0..8          27..35
171    9      sig_coeff_flag, chroma sigCtx 9..14, 3 res. 36..41
=====  =====  ==========================================  ================================

The sig_coeff_flag slots are spread over six words so that a transform block's DC context
(sigCtx 0) and its size-dependent range always sit in two words.

H.264 subset
------------

Pictures and slices:

* CABAC (entropy_coding_mode_flag 1), 4:2:0, 8-bit, frame pictures and field pictures.
  MBAFF frames (mb_adaptive_frame_field_flag 1 with field_pic_flag 0) are unsupported.
* I and P slices. B, SP and SI slices are unsupported.
* transform_8x8_mode_flag must be 0, so transform_size_8x8_flag is never present.
* Field pictures use the field-coded significance contexts (ctxIdx 277 to 398). Every
  other rule is the frame rule applied to the field's own macroblock rows.

Macroblock types. The supported mb_type values are I_NxN, the 24 I_16x16 types,
P_L0_16x16, P_L0_L0_16x8, P_L0_L0_8x16 and every intra type in P slices. P_8x8 and
I_PCM are decoded as far as their mb_type bins and then stop the slice (cause 4).

Element table. ``A`` and ``B`` are the left and above neighbours of clause 6.4.11
(macroblock or 8x8, 4x4 or chroma block as the element needs), unavailable outside the
picture or outside the slice.

==================================  ===================================  =========================================================
element                             binarization and bins                context (ctxIdx)
==================================  ===================================  =========================================================
mb_skip_flag (P)                    FL 1                                 11 + condA + condB, cond = N available and not skipped
mb_type (I slice)                   Table 9-36                           bin0: 3 + condA + condB, cond = N available and not I_NxN;
                                                                         bin1 terminate; then 6, 7, (8 if chroma nonzero), 9, 10
mb_type (P slice) prefix            Table 9-37                           bin0 14, bin1 15, bin2 16 if bin1 is 0 else 17
mb_type (P slice) intra suffix      Table 9-36                           bin0 17, bin1 terminate, then 18, 19, (19 if chroma nonzero), 20, 20
prev_intra4x4_pred_mode_flag        FL 1                                 68
rem_intra4x4_pred_mode              FL 3, LSB first                      69
intra_chroma_pred_mode              TU cMax 3                            bin0: 64 + condA + condB, cond = N available, intra and mode nonzero;
                                                                         bins 1, 2: 67
ref_idx_l0                          U                                    bin0: 54 + condA + 2 condB, cond = N available, inter, not skipped and
                                                                         ref_idx above 0; bin1 58; further bins 59
mvd_l0[0], mvd_l0[1]                UEG3, signed, uCoff 9                prefix bin0: 40 or 47 + (sum < 3 ? 0 : sum <= 32 ? 1 : 2), with sum
                                                                         the absMvdComp of A plus B; bins 1..8: +3, +4, +5, +6, +6, ...;
                                                                         suffix EG3 and sign bypass
coded_block_pattern                 prefix FL 4 (one bin per 8x8, LSB    prefix: 73 + condA + 2 condB, clause 9.3.3.1.1.4 luma rule;
                                    first), suffix TU cMax 2             suffix bin0: 77 + condA + 2 condB, bin1: 81 + condA + 2 condB,
                                                                         chroma rule
mb_qp_delta                         U of the mapped value (Table 9-3)    bin0: 60 + (previous macroblock of the slice had mb_qp_delta
                                                                         nonzero); bin1 62; further bins 63
coded_block_flag                    FL 1                                 85 + catOffset(0, 4, 8, 12, 16) + condA + 2 condB, clause
                                                                         9.3.3.1.1.9
significant_coeff_flag              FL 1                                 105 (field 277) + catOffset(0, 15, 29, 44, 47) + i,
                                                                         chroma DC: + Min(i, 2)
last_significant_coeff_flag         FL 1                                 166 (field 338) + same offsets
coeff_abs_level_minus1              UEG0, uCoff 14                       prefix bin0: 227 + catOffset(0, 10, 20, 30, 39) + (gt1 ? 0 :
                                                                         Min(4, 1 + eq1)); further prefix bins: + 5 + Min(4 - (cat==3),
                                                                         gt1); suffix bypass
coeff_sign_flag                     bypass                               none
end_of_slice_flag                   terminate                            276
==================================  ===================================  =========================================================

Block categories are 0 (Intra16x16 DC), 1 (Intra16x16 AC), 2 (luma 4x4), 3 (chroma DC,
4 coefficients) and 4 (chroma AC). The coded_block_flag condition for a neighbour N is 0
when N is unavailable and the current macroblock is inter, or when N is available but
its block is not coded (skipped macroblock, cbp bit clear, not an I_16x16 for category 0,
chroma cbp 0 for category 3 or below 2 for category 4). It is 1 when N is unavailable and
the current macroblock is intra. Otherwise it is N's coded_block_flag.

Slice data ends with end_of_slice_flag after every macroblock, skipped ones included.

HEVC subset
-----------

Pictures and slices:

* Main and Main 10 profiles (general_profile_idc 1 or 2), 4:2:0, bit depth 8 to 10.
* I and P slices. B slices are unsupported.
* Wavefront rows (entropy_coding_sync_enabled_flag) and dependent slice segments.
* CTB sizes 16, 32 and 64, every legal minimum coding block and transform block size,
  AMP, intra NxN, every inter partition mode.
* cu_transquant_bypass_flag, transform_skip_flag, sign_data_hiding, cu_qp_delta.
* Unsupported (cause 4 from the parser): tiles, SAO, PCM, scaling lists, long-term
  reference pictures, weighted prediction, lists_modification_present_flag,
  inter_ref_pic_set_prediction_flag 1 in any short-term reference picture set.

Element table. ``L`` and ``A`` are the left (x0 - 1, y0) and above (x0, y0 - 1)
neighbours, available by the z-scan rule of clause 6.4.1: inside the picture, already
decoded, and in the same slice (SliceAddrRs). Indices are into the enumeration above.

==================================  ===================================  =========================================================
element                             binarization and bins                context
==================================  ===================================  =========================================================
split_cu_flag                       FL 1                                 0 + condL + condA, cond = N available and CtDepth(N) > cqtDepth
cu_transquant_bypass_flag           FL 1                                 3
cu_skip_flag                        FL 1                                 4 + condL + condA, cond = N available and skipped
pred_mode_flag                      FL 1                                 7
part_mode                           clause 9.3.3.7                       bin0 8, bin1 9, bin2 10 at the minimum CB size, else 11 (AMP
                                                                         flag), bin3 bypass
prev_intra_luma_pred_flag           FL 1                                 12
mpm_idx                             TR cMax 2                            bypass
rem_intra_luma_pred_mode            FL 5                                 bypass
intra_chroma_pred_mode              value 4: 0; else 1 then FL 2         bin0 13, bins 1, 2 bypass
merge_flag                          FL 1                                 14
merge_idx                           TR cMax MaxNumMergeCand - 1          bin0 15, further bins bypass
ref_idx_l0                          TR cMax num_ref_idx_l0_active - 1    bin0 16, bin1 17, further bins bypass
abs_mvd_greater0_flag               FL 1                                 19
abs_mvd_greater1_flag               FL 1                                 20
abs_mvd_minus2                      EG1                                  bypass
mvd_sign_flag                       FL 1                                 bypass
mvp_l0_flag                         FL 1                                 18
rqt_root_cbf                        FL 1                                 21
split_transform_flag                FL 1                                 22 + 5 - log2TrafoSize
cbf_cb, cbf_cr                      FL 1                                 27 + trafoDepth
cbf_luma                            FL 1                                 25 + (trafoDepth == 0)
cu_qp_delta_abs                     prefix TU cMax 5, suffix EG0         prefix bin0 31, bins 1..4 32, suffix bypass
cu_qp_delta_sign_flag               FL 1                                 bypass
transform_skip_flag                 FL 1                                 33 luma, 34 chroma
last_sig_coeff_x_prefix, y_prefix   TR cMax 2 log2TrafoSize - 1          45 or 63 + ctxOffset + (binIdx >> ctxShift), clause 9.3.4.2.3
last_sig_coeff_x_suffix, y_suffix   FL (prefix >> 1) - 1 bits            bypass
coded_sub_block_flag                FL 1                                 81 + Min(csbfRight + csbfBelow, 1) + (chroma ? 2 : 0)
sig_coeff_flag                      FL 1                                 sigCtx of clause 9.3.4.2.5, placed by the table above
coeff_abs_level_greater1_flag       FL 1                                 90 + ctxSet * 4 + Min(3, greater1Ctx) + (chroma ? 16 : 0)
coeff_abs_level_greater2_flag       FL 1                                 114 + ctxSet + (chroma ? 4 : 0)
coeff_sign_flag                     FL 1                                 bypass
coeff_abs_level_remaining           clause 9.3.3.11, Rice parameter      bypass
                                    from clause 9.3.3.11 (no persistent
                                    adaptation)
end_of_slice_segment_flag           terminate                            none
end_of_subset_one_bit               terminate                            none
==================================  ===================================  =========================================================

The part_mode bin strings are those of HM's reference decoder and the current edition of
the standard: at the minimum CB size of 8, ``1`` 2Nx2N, ``01`` 2NxN, ``00`` Nx2N; at a
larger minimum CB size ``001`` Nx2N and ``000`` NxN; above the minimum with AMP ``011``
2NxN, ``0100`` 2NxnU, ``0101`` 2NxnD, ``001`` Nx2N, ``0000`` nLx2N, ``0001`` nRx2N; without
AMP ``01`` 2NxN and ``00`` Nx2N. An intra CU at the minimum size has one bin, ``1`` 2Nx2N
and ``0`` NxN.

The scan order of a residual block follows clause 7.4.9.11. For intra CUs with 4x4 blocks
(and 8x8 luma blocks) it depends on the intra prediction mode, so the engine derives the
luma mode from the three most probable modes of clause 8.4.2 (left neighbour at
(xPb - 1, yPb), above neighbour at (xPb, yPb - 1), above taken as DC outside the current
CTB) and the chroma mode from intra_chroma_pred_mode (mode 34 replaces a duplicate of the
luma mode).

Context storage and synchronization follow clause 9.3.1: after the CTU whose
CtbAddrInRs % PicWidthInCtbsY is 1 in a wavefront slice (checkpoint for the next row);
after end_of_slice_segment_flag equal to 1 when dependent_slice_segments_enabled_flag is
1 (checkpoint for the next dependent segment). A row start loads the row checkpoint when
the CTB above and to the right is available, otherwise it initializes from the table. A
dependent segment that does not start a row loads the segment checkpoint. Each wavefront
row ends with end_of_subset_one_bit (which must be 1) and byte_alignment(), and the next
row starts at its entry point.

Element ids and range checks
----------------------------

The engine sends every element that has a limit to its range lane with its value and
address. The lane compares against the limits of the active parameter sets. The engine
itself reports what the 16-bit value cannot carry and every binarization fault.

====  ==================================  ==========================================================  =====
id    element                             check (failing value)                                       cause
====  ==================================  ==========================================================  =====
0     none
1     mb_skip_flag
2     mb_type                             P_8x8 or I_PCM                                              4
3     prev_intra4x4_pred_mode_flag
4     rem_intra4x4_pred_mode
5     intra_chroma_pred_mode (H.264)
6     ref_idx_l0 (H.264)                  above num_ref_idx_l0_active_minus1; the engine stops the   1
                                          unary string at 32 ones and sends 32
7     mvd_l0 horizontal (H.264)           outside -16384..16383 quarter samples                      1
8     mvd_l0 vertical (H.264)             outside -4096..4095 quarter samples                        1
9     coded_block_pattern
10    mb_qp_delta                         outside -26..25; unary stopped at 53 ones                   1
11    coded_block_flag
12    significant_coeff_flag
13    last_significant_coeff_flag
14    coeff_abs_level_minus1              level outside -32768..32767                                 1
15    end_of_slice_flag                   0 at the last macroblock of the picture                     1
16    coeff_sign_flag
20    end_of_slice_segment_flag           0 at the last CTU of the picture                            1
21    split_cu_flag
22    cu_transquant_bypass_flag
23    cu_skip_flag
24    merge_idx
25    pred_mode_flag
26    part_mode
27    prev_intra_luma_pred_flag
28    mpm_idx
29    rem_intra_luma_pred_mode
30    intra_chroma_pred_mode (HEVC)
31    merge_flag
32    ref_idx_l0 (HEVC)
33    mvd (HEVC), either component        outside -32768..32767                                       1
34    mvp_l0_flag
35    rqt_root_cbf
36    split_transform_flag
37    cbf_cb, cbf_cr
38    cbf_luma
39    cu_qp_delta                         CuQpDeltaVal outside -(26 + QpBdOffsetY / 2) ..              1
                                          25 + QpBdOffsetY / 2
40    transform_skip_flag
41    last_sig_coeff_prefix
42    last_sig_coeff_suffix
43    coded_sub_block_flag
44    sig_coeff_flag
45    coeff_abs_level_greater1_flag
46    coeff_abs_level_greater2_flag
47    coeff_sign_flag (HEVC)
48    coeff_abs_level_remaining           level outside -32768..32767                                 1
49    end_of_subset_one_bit               value 0, or the row ends away from the next entry point     2
60    exp-Golomb prefix                   more than 16 ones in an EGk prefix (H.264 mvd and level     2
                                          suffixes, HEVC abs_mvd_minus2 and cu_qp_delta_abs suffix),
                                          more than 20 ones in coeff_abs_level_remaining
61    slice data end                      a bit read at or beyond the data end of the job             2
62    slice end                           the slice ends away from the NAL end, or the alignment      2
                                          bits after the stop bit are not zero
====  ==================================  ==========================================================  =====

The record's address is that of the macroblock or CTU whose element failed. A slice
with a cause 1, 2 or 4 lane record retires with last_addr one below that address. The
bounds on unary and exp-Golomb strings are never reached by a legal stream, because every
legal value needs fewer bins. HEVC merge_idx, ref_idx_l0, mpm_idx and the last position
are bounded by their binarizations and need no check. The data end of a job is the NAL
end, or the next row's entry point for a wavefront row.

After end_of_slice_flag or end_of_slice_segment_flag equal to 1 the decoder has read the
rbsp_stop_one_bit as the last bit of its offset. The rest of that byte must be zero and the
next byte position must equal the NAL end (cause 2, id 62, otherwise). A wavefront row
behaves the same against the next entry point (id 49), unless the slice NAL had more than
32 removed bytes, in which case the next row starts at the byte after this row's end and
no position is compared.

Header parser
-------------

The parser reads the fields below and stores two SPS (ids 0 and 1) and four PPS (ids 0 to
3) for the selected standard. A parameter set with a larger id is ignored, and a slice that
refers to one is unsupported. A slice that refers to a set never received is a header
error. Exp-Golomb codes with more than 31 leading zeros are header errors. Fields after the
last one the parser needs (VUI and extensions) are not read.

H.264 fields and checks:

* SPS: profile_idc, level_idc, seq_parameter_set_id (0..31), chroma_format_idc (1 only),
  bit depths (8 only), qpprime_y_zero_transform_bypass_flag and seq_scaling_matrix_present_flag
  (0 only), log2_max_frame_num_minus4 (0..12), pic_order_cnt_type (0..2) with its fields,
  max_num_ref_frames, gaps flag, pic_width_in_mbs_minus1 (up to 239), pic_height_in_map_units
  (frame height up to 135 macroblocks), frame_mbs_only_flag, mb_adaptive_frame_field_flag,
  direct_8x8_inference_flag, cropping.
* PPS: ids (PPS 0..255, SPS 0..31), entropy_coding_mode_flag (1 only),
  bottom_field_pic_order_in_frame_present_flag, num_slice_groups_minus1 (0 only),
  num_ref_idx_l0_default_active_minus1 (0..31), weighted_pred_flag (0 only),
  pic_init_qp_minus26 (-26..25), deblocking_filter_control_present_flag,
  redundant_pic_cnt_present_flag (0 only), and when more RBSP data follows,
  transform_8x8_mode_flag and pic_scaling_matrix_present_flag (0 only).
* Slice header (nal_unit_type 1 and 5): first_mb_in_slice (below PicSizeInMbs),
  slice_type (0..9, P or I only), pic_parameter_set_id, frame_num, field_pic_flag,
  bottom_field_flag, idr_pic_id, pic_order_cnt_lsb and delta fields, num_ref_idx override
  (0..31 frame, 0..31 field), ref_pic_list_modification (parsed and skipped),
  dec_ref_pic_marking (parsed and skipped), cabac_init_idc (0..2), slice_qp_delta (SliceQpY
  0..51), deblocking fields (disable_deblocking_filter_idc 0..2, offsets -6..6),
  cabac_alignment_one_bit (must be 1). Slice data starts at the next byte.

HEVC fields and checks:

* VPS: not read.
* SPS: profile_tier_level (general_profile_idc 1 or 2, sub-layer fields skipped),
  sps_seq_parameter_set_id (0..15), chroma_format_idc (1 only), pic_width and pic_height
  (multiples of MinCbSizeY, at most 3840x2160, else unsupported), conformance window,
  bit depths (0..2 minus 8), log2_max_pic_order_cnt_lsb_minus4 (0..12), sub-layer ordering
  info, log2 CB sizes (MinCbLog2SizeY 3 and up, CtbLog2SizeY 4..6), log2 TB sizes
  (MinTbLog2SizeY 2 and up, below MinCbLog2SizeY, MaxTbLog2SizeY at most Min(CtbLog2SizeY,
  5)), max_transform_hierarchy_depth_inter and _intra (0..CtbLog2SizeY - MinTbLog2SizeY),
  scaling_list_enabled_flag (0 only), amp_enabled_flag,
  sample_adaptive_offset_enabled_flag (0 only), pcm_enabled_flag (0 only),
  num_short_term_ref_pic_sets (0..64) and their sets, long_term_ref_pics_present_flag (0
  only), sps_temporal_mvp_enabled_flag, strong_intra_smoothing_enabled_flag.
* PPS: ids (PPS 0..63, SPS 0..15), dependent_slice_segments_enabled_flag,
  output_flag_present_flag, num_extra_slice_header_bits, sign_data_hiding_enabled_flag,
  cabac_init_present_flag, num_ref_idx_l0_default_active_minus1 (0..14), init_qp_minus26,
  transform_skip_enabled_flag, cu_qp_delta_enabled_flag and diff_cu_qp_delta_depth,
  chroma QP offsets (-12..12), pps_slice_chroma_qp_offsets_present_flag, weighted flags
  (0 only for P), transquant_bypass_enabled_flag, tiles_enabled_flag (0 only),
  entropy_coding_sync_enabled_flag, loop filter and deblocking fields,
  pps_scaling_list_data_present_flag (0 only), lists_modification_present_flag (0 only),
  log2_parallel_merge_level_minus2, slice_segment_header_extension_present_flag.
* Slice segment header (nal_unit_type 0..9 and 16..21): first_slice_segment_in_pic_flag,
  no_output_of_prior_pics_flag, slice_pic_parameter_set_id, dependent_slice_segment_flag,
  slice_segment_address (below PicSizeInCtbsY), extra bits, slice_type (0..2, P or I
  only), pic_output_flag, slice_pic_order_cnt_lsb, the short-term set or its index, the
  temporal MVP flag, num_ref_idx override (0..14), cabac_init_flag, collocated_ref_idx,
  five_minus_max_num_merge_cand (0..4), slice_qp_delta (SliceQpY -QpBdOffsetY..51), chroma
  offsets, deblocking fields, num_entry_point_offsets (at most PicHeightInCtbsY - 1 with
  wavefronts), offset_len_minus1 (0..31), the entry points, the header extension, and
  byte_alignment() (first bit must be 1). A dependent segment takes every other field from
  the last independent segment of the picture. A dependent segment with no preceding
  independent segment in the picture is a header error.

Entry points count emulation-prevention bytes. The parser computes the escaped offset of
each row's start from the slice data start and subtracts the removed bytes that the
scanner logged before that offset. A slice NAL with more than 32 removed bytes has no
corrected entry points, and each row then starts where the row above ended.

New picture: H.264 when first_mb_in_slice is 0 or any of frame_num, field_pic_flag,
bottom_field_flag, pic_order_cnt_lsb and idr_pic_id differs from the previous slice; HEVC
when first_slice_segment_in_pic_flag is 1 or slice_pic_order_cnt_lsb differs.

Neighbour state
---------------

The left neighbour lives in engine registers. The row above lives in the line store,
written by the line owner and read one macroblock or CTU ahead.

H.264 keeps one macroblock column per line word (240 words for 3840 pixels). A word holds
the bottom edge of the macroblock as the macroblock below needs it:

=============================  =====  =================================================
field                          bits   meaning
=============================  =====  =================================================
skip                           1      mb_skip_flag
intra_nxn                      1      mb_type I_NxN
intra                          1      intra macroblock
chroma_mode_nonzero            1      intra and intra_chroma_pred_mode nonzero
intra16x16                     1      mb_type I_16x16
ref_above_zero                 2      per bottom 8x8: inter, not skipped, ref_idx_l0 > 0
mvd_abs                        24     per bottom 8x8, per component: Min(abs(mvd), 33)
cbp_luma_bottom                2      coded_block_pattern bits of 8x8 blocks 2 and 3
cbp_chroma                     2      CodedBlockPatternChroma
cbf_luma_bottom                4      coded_block_flag of luma 4x4 blocks 10, 11, 14, 15
cbf_luma_dc                    1      Intra16x16 DC coded_block_flag
cbf_chroma_dc                  2      Cb and Cr DC
cbf_chroma_ac_bottom           4      Cb and Cr AC blocks 2 and 3
tag                            8      slice sequence number, for the line assertion
=============================  =====  =================================================

HEVC keeps 64 luma columns per line word at every CTB size (60 words for 3840 pixels, one
line for each of two pictures in flight). A word holds eight entries of CtDepth (2 bits)
and cu_skip_flag (1 bit), one for each 8 luma columns, and an 8-bit tag. With 16 or 32
pixel CTBs a word covers several CTUs of one row. A row reads a word before its first CTU in
that word and writes it after its last, merging the entries it did not decode, so that no
two rows write one word. The above candidate of the most probable modes needs no line
because it is taken as DC outside the current CTB. Inside a CTU the engine keeps the
CtDepth, cu_skip_flag and luma intra mode of the last block decoded in every 4 or 8 luma
columns and rows.

A checkpoint is the 20 HEVC context words. The store holds four checkpoints (80 words) and
two lines (120 words).

Line and buffer rules
---------------------

These rules complete the line ownership of the specification. Each has a test case.

* A slice that does not own the line keeps its bytes in the bitstream buffer from its start
  until it finishes. If the buffer fills while the oldest slice in flight is such a
  non-owner, that slice is squashed at once and replayed as owner (review2_replay_wrap).
* A line is granted at launch only if no older slice that may still need it is in flight
  without it. A younger slice therefore never holds the only H.264 line while an older one
  waits for it (review2_line_order).
* With dependent_slice_segments_enabled_flag, an independent segment is launched only as
  line owner, and it passes the line to its dependent segments, which read the rows it
  wrote (review2_dependent_line).
* The HEVC line holds 64 luma columns a word at every CTB size, so 3840 pixels need 60 words
  for each line even with 16 or 32 pixel CTBs (review2_ctu32_uhd).
* The damage map is the union of every record since the last clear, so records of two
  pictures in flight both stay set (review2_map_pictures).

Engine cycle rules
------------------

The model counts engine cycles under these rules, and the RTL must match them:

* A regular bin takes one cycle.
* A bypass or terminate bin that directly follows a regular bin is decoded in that
  regular bin's cycle. One such bin rides on each regular bin.
* Other bypass bins are decoded in groups of up to four consecutive bypass bins of one
  syntax element, one group a cycle. A terminate bin not following a regular bin takes
  one cycle. For this rule the sign of an H.264 mvd belongs to the mvd, both HEVC last
  position suffixes form one element, and all coeff_sign_flag bins of one HEVC sub-block
  form one element. The H.264 coeff_sign_flag, the HEVC mvd_sign_flag and the
  cu_qp_delta_sign_flag are elements of their own.
* Context words are prefetched, so element changes cost no cycles.
* A job (slice, segment or wavefront row) decodes its first bin W + 4 cycles after its
  launch is accepted, with W the context words loaded (45 for H.264, 20 for HEVC), one
  word a cycle from the init table or the checkpoint store, when the table or store grants
  at once. The four cycles are the bitstream read latency.
* Saving a checkpoint stops decoding for 20 cycles, because the words are read out of the
  context memory.
* A job reports done 2 cycles after its last bin, and the engine accepts the next launch in
  the cycle after.
* A wavefront row waits for the row above by the specification's CTU rule (row r + 1
  starts CTU c after row r has finished CTU c + 1).

The stream enters at no more than 4 bytes per es_clk cycle (1 GB/s), which is 1.235 bytes
per core cycle at 810 MHz. The model's workload prediction schedules jobs on the engines in
stream order with these rules and that input rate, with 12 cycles from a byte's arrival to
the buffer and 24 cycles of header parsing before a launch. A job goes to the lowest-numbered
engine among those free earliest.

Predicted rates
~~~~~~~~~~~~~~~

The model counts regular bins and engine cycles for each syntax class of the two workload
cases (``python3 -m model.cases --only workload workload_h264 --verbose``):

==========  ==============  ============  ============  ==============
standard    class           regular bins  cycles        bins a cycle
==========  ==============  ============  ============  ==============
HEVC        CU header       30,174        42,203        0.715
HEVC        transform tree  21,704        21,704        1.000
HEVC        residual        394,561       443,118       0.890
H.264       MB header       12,482        12,721        0.981
H.264       residual        47,772        49,477        0.966
==========  ==============  ============  ============  ==============

A 4x4 block of six +-1 coefficients takes 19 regular bins and 19 cycles, because every sign
rides on the last prefix bin of its level. The ten coeff_abs_level_minus1 contexts of one
block category fit in two context words, so the window never misses within a block.

The predicted figure (regular bins per engine per 1,000 cycles, from the first stream word
to idle) is 810 for the HEVC workload and 884 for the H.264 workload. The HEVC margin is
small, and it is lost mainly on bypass groups in residual coding and on the wavefront wait
of the second row of each slice. If the engine RTL measures below 800, the change to make
is to let a group of up to four bypass bins (rather than one) ride on the regular bin that
precedes it, which the model then counts the same way.

Counters and records
--------------------

* BIN_COUNT counts the regular bins of retired slices, including the bins of a failing
  element and none after it. Bins of squashed attempts are not counted.
* A parameter set with a header error or an id beyond the stored ones is not stored and
  sends no record. Slices that refer to it get a header error (cause 3) or an unsupported
  record (cause 4).
* A dropped slice (cause 3 or 4) takes no sequence number and starts no picture. Its record
  carries the current picture number. An HEVC slice rejected at its parameter sets has
  address 0xFFFF in its record, because the segment address follows those fields.
* A dependent segment after a failed or dropped segment is retired as inherited, as the
  record rules of the specification describe.
* The lane that sends a lane record depends on which engine decodes the slice. The model
  uses the schedule above, so the testbench should compare the source field of cause 1, 2
  and 4 lane records only when the dispatcher follows the same choice.
