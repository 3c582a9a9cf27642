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

An engine initializes its contexts with one request to the init table, whose ``words``
field counts context words of nine contexts from word 0. The table delivers one context
word a cycle. A context at index 1,024 or above has no pair in a table set, so it gets
m = n = 0 and starts as ``{0, 62}``. A request with ``words`` 0 delivers 128 words.

H.264 contexts use the standard's ctxIdx directly. An engine requests 45 words (contexts
0 to 404), which cover every context of the subset, frame and field.

HEVC contexts use the enumeration below. An engine requests 20 words (contexts 0 to 179),
which are also the 20 words of a checkpoint. Every context range that one element uses in one transform block lies in at most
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
decoded, and in the same slice. The engine compares SliceAddrRs with ``slice_addr`` of
the slice descriptor, which is the address of the independent segment, so a dependent
segment sees the CTUs of the segments before it in its slice. A dependent segment after a
gap in its slice is decoded from the last segment checkpoint, with the CTUs of the gap
counted as available, so the lane record it gives is free. The picture edges come from
``pic_width_min_cb`` and ``pic_height_min_cb`` (luma samples / 8), because the picture
need not end on a CTB edge. Indices are into the enumeration above.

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

Context storage and synchronization follow clause 9.3.1. An engine saves a checkpoint
after the CTU whose CtbAddrInRs % PicWidthInCtbsY is 1 in a wavefront slice, for the next
row, when its launch has ``ckpt_save`` set. It saves one after end_of_slice_segment_flag
equal to 1, for the next dependent segment, when its launch has ``ckpt_save_segment``
set, which the dispatcher sets when dependent_slice_segments_enabled_flag is 1. A row start loads the row checkpoint when
the CTB above and to the right is available, otherwise it initializes from the table. A
dependent segment that does not start a row loads the segment checkpoint. Each wavefront
row ends with end_of_subset_one_bit (which must be 1) and byte_alignment(), and the next
row starts at its entry point.

Element ids and range checks
----------------------------

The engine sends elements to its range lane with their values and addresses, one a
cycle. For H.264 the engine compares each value with its limit and reports the record
cause itself, and the lane checks the address. H.264 sends ids 1, 2, 6, 7, 8, 9, 10, 14
and 15, with the sign of a level inside the value of id 14, and does not send ids 3, 4,
5, 11, 12, 13 and 16. The engine also reports what the 16-bit value cannot carry and
every binarization fault.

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

A bit read at or beyond the data end counts for id 61 as soon as it is read, also by the
renormalization after a terminate bin.

The record's address is that of the macroblock or CTU whose element failed. A slice
with a cause 1, 2 or 4 lane record retires with last_addr one below that address. The
bounds on unary and exp-Golomb strings are never reached by a legal stream, because every
legal value needs fewer bins. HEVC merge_idx, ref_idx_l0, mpm_idx and the last position
are bounded by their binarizations and need no check. The data end of a job is the NAL
end. The data end of a wavefront row is the next row's entry point or the NAL end,
whichever comes first, and a row whose start lies at or past the NAL end fails at its first
bit (61).

After end_of_slice_flag or end_of_slice_segment_flag equal to 1 the decoder has read the
rbsp_stop_one_bit as the last bit of its offset. The rest of that byte must be zero and the
next byte position must equal the NAL end (cause 2, id 62, otherwise). A wavefront row
behaves the same against its data end (id 49), unless the slice NAL had more than
32 removed bytes, in which case the next row starts at the byte after this row's end and
no position is compared.

NAL units
---------

The scanner splits the stream into NAL units and removes emulation-prevention bytes
before the header parser and the engines see it. A stream that follows the standards
is split as their NAL unit semantics describe. The scanner decides the patterns that
the standards forbid as follows, and the model follows the same rules:

* An ``03`` after ``00 00`` is removed only when the next byte of the NAL unit is ``00``
  to ``03``, or when ``es_tlast`` follows it. Before any other byte it is kept as data.
* Three zero bytes (``00 00 00``) end the NAL unit. The bytes after them up to the next
  start code belong to no NAL unit and are dropped.
* Trailing zero bytes are removed after emulation-prevention removal, so a NAL unit that
  ends in ``80 00 00 03`` before a start code ends at the ``80``. This covers
  cabac_zero_words.
* ``es_tlast`` ends the NAL unit after the word's last kept byte. The test cases set it
  on the last word of a case only, so every other NAL unit is ended by a start code or by
  three zero bytes.
* Two start codes with nothing between them give an empty NAL unit, which the scanner
  passes on with the header bytes ``00 00``. In H.264 that is nal_unit_type 0, which the
  parser ignores. In HEVC it is a TRAIL_N segment with nuh_temporal_id_plus1 0, which is
  a header error (cause 3) with a record.

NAL_COUNT counts start codes, so an empty NAL unit counts as one.

The scanner sends the end of a NAL unit only after the parser has taken that unit's
start record, and offers the next start record only in a later cycle than that end.
The parser relies on this order and asserts it.

Header parser
-------------

The parser reads the fields below, in stream order, and stores two SPS (ids 0 and 1)
and four PPS (ids 0 to 3) for the selected standard. A range in parentheses is the
standard's, and a value outside it is a header error (cause 3). "Only" marks the subset,
and a value outside it is unsupported (cause 4). Parsing stops at the first field that
fails, so that field alone decides the cause. An unsupported field before a header error
gives cause 4, and a header error before an unsupported field gives cause 3. Exp-Golomb
codes with 32 or more leading zeros and a field that reads past the NAL end are header
errors. Fields after the last one the parser needs (VUI and extensions) are not read.
After a change of CTRL.standard the stream must send its SPS and PPS before its first
slice.

The NAL header is checked before any field:

* A slice NAL unit (H.264 nal_unit_type 1, 2 and 5, HEVC 0..9 and 16..21) with
  forbidden_zero_bit 1, or in HEVC with nuh_temporal_id_plus1 0, is a header error.
  A parameter set with such a header is ignored.
* H.264 nal_unit_type 2 (data partition A) is unsupported.
* HEVC NAL units with nuh_layer_id above 0 are ignored.
* Every other NAL unit type is ignored.

Parameter sets are kept as follows:

* A set with an id beyond the stored ones is ignored, and the stored sets stay as they
  were. A slice that refers to such an id is unsupported.
* A set that fails after its id has been read replaces the stored set of that id. A
  header error leaves it as never received, so slices that refer to it are header errors.
  An unsupported field leaves it stored as unsupported, so slices that refer to it are
  unsupported.
* A slice checks its PPS (missing: cause 3, unsupported or SPS id above 1: cause 4) and
  then the SPS (missing: cause 3, unsupported: cause 4) before the fields after the PPS
  id.

H.264 fields and checks:

* SPS: profile_idc, constraint flags and level_idc, seq_parameter_set_id (0..31). For the
  High profiles: chroma_format_idc (0..3, 1 only), bit_depth_luma_minus8 and
  bit_depth_chroma_minus8 (0..6, 0 only), qpprime_y_zero_transform_bypass_flag and
  seq_scaling_matrix_present_flag (0 only). Then log2_max_frame_num_minus4 (0..12),
  pic_order_cnt_type (0..2), log2_max_pic_order_cnt_lsb_minus4 (0..12) or the type 1 fields
  with num_ref_frames_in_pic_order_cnt_cycle (0..255), max_num_ref_frames, the gaps flag,
  pic_width_in_mbs_minus1 (0..239 only), pic_height_in_map_units_minus1 (0..134 only),
  frame_mbs_only_flag (with 0, at most 67 map units only), mb_adaptive_frame_field_flag,
  direct_8x8_inference_flag and the cropping fields.
* PPS: pic_parameter_set_id (0..255), seq_parameter_set_id (0..31),
  entropy_coding_mode_flag (1 only), bottom_field_pic_order_in_frame_present_flag,
  num_slice_groups_minus1 (0..7, 0 only), num_ref_idx_l0_default_active_minus1 and the l1
  value (0..31), weighted_pred_flag (0 only), weighted_bipred_idc (0..2),
  pic_init_qp_minus26 (-26..25), pic_init_qs_minus26, chroma_qp_index_offset, the
  deblocking and constrained intra flags, redundant_pic_cnt_present_flag (0 only), and
  when more RBSP data follows, transform_8x8_mode_flag and pic_scaling_matrix_present_flag
  (0 only) and second_chroma_qp_index_offset. More RBSP data follows when a byte follows
  the current one, or when the rest of the current byte is not exactly the stop bit.
* Slice header: first_mb_in_slice, slice_type (0..9, P or I only), pic_parameter_set_id
  (0..255, 0..3 only), frame_num, field_pic_flag (0 with MBAFF unsupported),
  bottom_field_flag, idr_pic_id (0..65535), pic_order_cnt_lsb and the delta fields,
  num_ref_idx_active_override and num_ref_idx_l0_active_minus1 (0..31),
  ref_pic_list_modification (modification_of_pic_nums_idc 0..3, parsed and skipped),
  dec_ref_pic_marking (memory_management_control_operation 0..6, parsed and skipped),
  cabac_init_idc (0..2), slice_qp_delta (-128..127, SliceQpY 0..51),
  disable_deblocking_filter_idc (0..2) and the offsets (-6..6), and
  cabac_alignment_one_bit (every bit 1). first_mb_in_slice is checked last, after the
  alignment bits (below PicSizeInMbs of the frame or field). Slice data starts at the next
  byte.

HEVC fields and checks:

* VPS: not read.
* SPS: sps_max_sub_layers_minus1 (0..6), profile_tier_level with its sub-layer fields
  skipped, sps_seq_parameter_set_id (0..15), general_profile_idc (1 or 2 only, checked
  once the id is known), chroma_format_idc (0..3, 1 only), pic_width and pic_height,
  conformance window, bit depths (0..8, 0..2 only), log2_max_pic_order_cnt_lsb_minus4
  (0..12), sub-layer ordering info with sps_max_dec_pic_buffering_minus1 (0..15),
  log2_min_luma_coding_block_size_minus3 (0..3), log2_diff_max_min (0..3, CtbLog2SizeY
  4..6), log2_min_luma_transform_block_size_minus2 (0..3, below MinCbLog2SizeY),
  log2_diff_max_min transform size (0..3, MaxTbLog2SizeY at most Min(CtbLog2SizeY, 5)),
  max_transform_hierarchy_depth_inter and _intra (0..CtbLog2SizeY - MinTbLog2SizeY),
  scaling_list_enabled_flag (0 only), amp_enabled_flag, sample_adaptive_offset_enabled_flag
  and pcm_enabled_flag (0 only), num_short_term_ref_pic_sets (0..64) and their sets,
  long_term_ref_pics_present_flag (0 only), sps_temporal_mvp_enabled_flag and
  strong_intra_smoothing_enabled_flag. The picture size is checked after these fields: a
  width or height of 0 or not a multiple of MinCbSizeY is a header error, and one above
  3840x2160 is unsupported.
* Short-term reference picture set: inter_ref_pic_set_prediction_flag (0 only),
  num_negative_pics (0..sps_max_dec_pic_buffering_minus1), num_positive_pics (up to that
  value less num_negative_pics), delta_poc_minus1 (0..32767) and the used flags.
* PPS: pps_pic_parameter_set_id (0..63), pps_seq_parameter_set_id (0..15),
  dependent_slice_segments_enabled_flag, output_flag_present_flag,
  num_extra_slice_header_bits, sign_data_hiding_enabled_flag, cabac_init_present_flag,
  num_ref_idx_l0 and l1_default_active_minus1 (0..14), init_qp_minus26 (-64..25),
  constrained_intra_pred_flag, transform_skip_enabled_flag, cu_qp_delta_enabled_flag and
  diff_cu_qp_delta_depth (0..3), pps_cb_qp_offset and pps_cr_qp_offset (-12..12),
  pps_slice_chroma_qp_offsets_present_flag, weighted_pred_flag (0 only),
  weighted_bipred_flag, transquant_bypass_enabled_flag, tiles_enabled_flag (0 only),
  entropy_coding_sync_enabled_flag, pps_loop_filter_across_slices_enabled_flag, the
  deblocking control fields with pps_beta_offset_div2 and pps_tc_offset_div2 (-6..6),
  pps_scaling_list_data_present_flag and lists_modification_present_flag (0 only),
  log2_parallel_merge_level_minus2 and slice_segment_header_extension_present_flag.
* Slice segment header: first_slice_segment_in_pic_flag, no_output_of_prior_pics_flag,
  slice_pic_parameter_set_id (0..63, 0..3 only), dependent_slice_segment_flag,
  slice_segment_address (below PicSizeInCtbsY), extra bits, slice_type (0..2, P or I
  only), pic_output_flag, slice_pic_order_cnt_lsb, short_term_ref_pic_set_sps_flag (1
  needs at least one set in the SPS) with the set or its index (below
  num_short_term_ref_pic_sets), slice_temporal_mvp_enabled_flag,
  num_ref_idx_l0_active_minus1 (0..14), cabac_init_flag, collocated_ref_idx (0..
  num_ref_idx_l0_active_minus1), five_minus_max_num_merge_cand (0..4), slice_qp_delta
  (-128..127, SliceQpY -QpBdOffsetY..51), slice_cb_qp_offset and slice_cr_qp_offset
  (-12..12), the deblocking fields with their offsets (-6..6), the loop filter flag,
  num_entry_point_offsets (0..PicHeightInCtbsY - 1 with wavefronts), offset_len_minus1
  (0..31), the entry points, slice_segment_header_extension_length (0..256) and its
  bytes, and byte_alignment() (a 1 and then zeros).

A dependent segment reads only its address, the entry points, the header extension and
the alignment, and takes every other field from the independent segment that was sent
before it. The parser tracks whether that independent segment is valid. It is set when an
independent segment is sent, and cleared by first_slice_segment_in_pic_flag 1 and by every
slice segment that the parser drops. A dependent segment without a valid independent
segment is a header error, so dependent segments after a dropped segment are header
errors up to the next independent segment that is sent. The slice descriptor carries the
independent segment's address in ``slice_addr``.

A dropped slice sends one record from the parser. A header error has first = last =
0xFFFF. An unsupported slice has first = last = its first address when that was known at
the failing field: first_mb_in_slice when it is below 65,536, in HEVC 0 for a segment
with first_slice_segment_in_pic_flag 1 and the segment address once it has been read.
Otherwise the address is 0xFFFF, as for a failure in the NAL header. The record carries the
picture number of the last slice sent and the sequence number that the next slice will
get.

Entry points count emulation-prevention bytes. The parser computes the escaped offset of
each row's start from the slice data start and subtracts the removed bytes that the
scanner logged before that offset. A slice NAL with more than 32 removed bytes has no
corrected entry points, and each row then starts where the row above ended.

New picture: H.264 when first_mb_in_slice is 0 or any of frame_num, field_pic_flag,
bottom_field_flag, pic_order_cnt_lsb and idr_pic_id differs from the previous slice sent.
idr_pic_id counts as 0 in a non-IDR slice, and pic_order_cnt_lsb as 0 when
pic_order_cnt_type is not 0. HEVC starts a picture when an independent segment has
first_slice_segment_in_pic_flag 1 or a slice_pic_order_cnt_lsb that differs from the
previous slice sent. A dependent segment never starts a picture.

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
and cu_skip_flag (1 bit), one for each 8 luma columns, and an 8-bit tag. Entries at or
beyond ``pic_width_min_cb`` lie outside the picture and are never read. With 16 or 32
pixel CTBs a word covers several CTUs of one row. A row reads a word before its first CTU in
that word and writes it after its last, merging the entries it did not decode, so that no
two rows write one word. The above candidate of the most probable modes needs no line
because it is taken as DC outside the current CTB. Inside a CTU the engine keeps the
CtDepth, cu_skip_flag and luma intra mode of the last block decoded in every 4 or 8 luma
columns and rows.

A checkpoint is the 20 HEVC context words. A segment checkpoint also keeps the left column of the segment's last CTU (CtDepth, cu_skip_flag and luma intra modes) in word 10 of its 16-word slot, because a dependent segment that starts inside a row has its left neighbour in the slice and can run on another engine. The store holds four checkpoints (80 words) and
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
  element and none after it, and in a wavefront slice each row's bins up to where it
  stopped. Bins of squashed attempts are not counted.
* A parameter set never sends a record. The header parser section above says how a
  failing set is kept and what the slices that refer to it get.
* A dropped slice (cause 3 or 4) takes no sequence number and starts no picture. Its
  record follows the header parser section above.
* A dependent segment after a segment that was decoded and failed is retired as
  inherited, as the record rules of the specification describe. A dependent segment
  after a dropped segment is itself dropped as a header error (header parser section).
* A lane record is any record whose source field (bits 59:57) is below 6. Which lane sends
  it depends on which engine the dispatcher chose, and that depends on timing. The
  testbench therefore clears bits 59:57 of every lane record, expected and seen, before it
  compares them, and checks separately that the seen source is below NUM_ENGINES. Records
  from the parser (6) and the tracker (7) are compared in all 64 bits. The model writes
  the lane of its own schedule into the expected records.
