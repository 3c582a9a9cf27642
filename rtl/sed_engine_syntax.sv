// Syntax sequencer: the H.264 or HEVC sequencer, chosen by the job's standard.
module sed_engine_syntax
  import sed_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic start,
  input launch_t job,
  input logic go,
  input logic arith_ready,
  input logic load_busy,
  input logic bin,
  input logic follow_bin,
  input logic [3:0] bypass_bins,
  input logic [2:0] bypass_done,
  input logic terminate_bin,
  input logic [1:0][6:0] slot_word,
  input logic [1:0] slot_valid,
  input logic [15:0] ctu_limit,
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
  output logic [15:0] progress,
  output logic [15:0] cur_addr,
  output logic save_point,
  output logic slice_end,
  output logic substream_end,
  output logic needs_line,
  output logic line_req,
  output logic line_we,
  output logic [7:0] line_addr,
  output logic [127:0] line_wdata,
  input logic line_gnt,
  input logic line_rvalid,
  input logic [127:0] line_rdata,
  output logic elem_valid,
  output elem_t elem,
  output logic err_valid,
  output logic [3:0] err_cause,
  output logic [7:0] err_id
);

  // SEQUENCER OUTPUTS
  logic avc_step;
  logic avc_cmd_regular;
  logic avc_cmd_bypass;
  logic avc_cmd_terminate;
  logic avc_cmd_follow_bypass;
  logic avc_cmd_follow_terminate;
  logic [2:0] avc_cmd_count;
  logic avc_cmd_unary;
  logic avc_cmd_load;
  logic avc_cmd_load_slot;
  logic [6:0] avc_cmd_load_word;
  logic [4:0] avc_next_index0;
  logic [4:0] avc_next_index1;
  logic [15:0] avc_progress;
  logic [15:0] avc_cur_addr;
  logic avc_save_point;
  logic avc_slice_end;
  logic avc_substream_end;
  logic avc_needs_line;
  logic avc_line_req;
  logic avc_line_we;
  logic [7:0] avc_line_addr;
  logic [127:0] avc_line_wdata;
  logic avc_elem_valid;
  elem_t avc_elem;
  logic avc_err_valid;
  logic [3:0] avc_err_cause;
  logic [7:0] avc_err_id;
  logic hevc_step;
  logic hevc_cmd_regular;
  logic hevc_cmd_bypass;
  logic hevc_cmd_terminate;
  logic hevc_cmd_follow_bypass;
  logic hevc_cmd_follow_terminate;
  logic [2:0] hevc_cmd_count;
  logic hevc_cmd_unary;
  logic hevc_cmd_load;
  logic hevc_cmd_load_slot;
  logic [6:0] hevc_cmd_load_word;
  logic [4:0] hevc_next_index0;
  logic [4:0] hevc_next_index1;
  logic [15:0] hevc_progress;
  logic [15:0] hevc_cur_addr;
  logic hevc_save_point;
  logic hevc_slice_end;
  logic hevc_substream_end;
  logic hevc_needs_line;
  logic hevc_line_req;
  logic hevc_line_we;
  logic [7:0] hevc_line_addr;
  logic [127:0] hevc_line_wdata;
  logic hevc_elem_valid;
  elem_t hevc_elem;
  logic hevc_err_valid;
  logic [3:0] hevc_err_cause;
  logic [7:0] hevc_err_id;

  // STANDARD OF THE RUNNING JOB
  logic hevc_q;

  always_ff @(posedge clk) begin
    if (rst)
      hevc_q <= 1'b0;
    else if (start)
      hevc_q <= job.desc.standard;
  end

  logic hevc_now;

  assign hevc_now = start ? job.desc.standard : hevc_q;

  sed_engine_syntax_avc u_avc (
    .clk(clk),
    .rst(rst),
    .start(start & ~job.desc.standard),
    .job(job),
    .go(go),
    .arith_ready(arith_ready),
    .load_busy(load_busy),
    .bin(bin),
    .follow_bin(follow_bin),
    .bypass_bins(bypass_bins),
    .bypass_done(bypass_done),
    .terminate_bin(terminate_bin),
    .slot_word(slot_word),
    .slot_valid(slot_valid),
    .ctu_limit(ctu_limit),
    .step(avc_step),
    .cmd_regular(avc_cmd_regular),
    .cmd_bypass(avc_cmd_bypass),
    .cmd_terminate(avc_cmd_terminate),
    .cmd_follow_bypass(avc_cmd_follow_bypass),
    .cmd_follow_terminate(avc_cmd_follow_terminate),
    .cmd_count(avc_cmd_count),
    .cmd_unary(avc_cmd_unary),
    .cmd_load(avc_cmd_load),
    .cmd_load_slot(avc_cmd_load_slot),
    .cmd_load_word(avc_cmd_load_word),
    .next_index0(avc_next_index0),
    .next_index1(avc_next_index1),
    .progress(avc_progress),
    .cur_addr(avc_cur_addr),
    .save_point(avc_save_point),
    .slice_end(avc_slice_end),
    .substream_end(avc_substream_end),
    .needs_line(avc_needs_line),
    .line_req(avc_line_req),
    .line_we(avc_line_we),
    .line_addr(avc_line_addr),
    .line_wdata(avc_line_wdata),
    .line_gnt(line_gnt),
    .line_rvalid(line_rvalid),
    .line_rdata(line_rdata),
    .elem_valid(avc_elem_valid),
    .elem(avc_elem),
    .err_valid(avc_err_valid),
    .err_cause(avc_err_cause),
    .err_id(avc_err_id)
  );

  sed_engine_syntax_hevc u_hevc (
    .clk(clk),
    .rst(rst),
    .start(start & job.desc.standard),
    .job(job),
    .go(go),
    .arith_ready(arith_ready),
    .load_busy(load_busy),
    .bin(bin),
    .follow_bin(follow_bin),
    .bypass_bins(bypass_bins),
    .bypass_done(bypass_done),
    .terminate_bin(terminate_bin),
    .slot_word(slot_word),
    .slot_valid(slot_valid),
    .ctu_limit(ctu_limit),
    .step(hevc_step),
    .cmd_regular(hevc_cmd_regular),
    .cmd_bypass(hevc_cmd_bypass),
    .cmd_terminate(hevc_cmd_terminate),
    .cmd_follow_bypass(hevc_cmd_follow_bypass),
    .cmd_follow_terminate(hevc_cmd_follow_terminate),
    .cmd_count(hevc_cmd_count),
    .cmd_unary(hevc_cmd_unary),
    .cmd_load(hevc_cmd_load),
    .cmd_load_slot(hevc_cmd_load_slot),
    .cmd_load_word(hevc_cmd_load_word),
    .next_index0(hevc_next_index0),
    .next_index1(hevc_next_index1),
    .progress(hevc_progress),
    .cur_addr(hevc_cur_addr),
    .save_point(hevc_save_point),
    .slice_end(hevc_slice_end),
    .substream_end(hevc_substream_end),
    .needs_line(hevc_needs_line),
    .line_req(hevc_line_req),
    .line_we(hevc_line_we),
    .line_addr(hevc_line_addr),
    .line_wdata(hevc_line_wdata),
    .line_gnt(line_gnt),
    .line_rvalid(line_rvalid),
    .line_rdata(line_rdata),
    .elem_valid(hevc_elem_valid),
    .elem(hevc_elem),
    .err_valid(hevc_err_valid),
    .err_cause(hevc_err_cause),
    .err_id(hevc_err_id)
  );

  // OUTPUT SELECT
  assign step = hevc_now ? hevc_step : avc_step;
  assign cmd_regular = hevc_now ? hevc_cmd_regular : avc_cmd_regular;
  assign cmd_bypass = hevc_now ? hevc_cmd_bypass : avc_cmd_bypass;
  assign cmd_terminate = hevc_now ? hevc_cmd_terminate : avc_cmd_terminate;
  assign cmd_follow_bypass = hevc_now ? hevc_cmd_follow_bypass : avc_cmd_follow_bypass;
  assign cmd_follow_terminate = hevc_now ? hevc_cmd_follow_terminate : avc_cmd_follow_terminate;
  assign cmd_count = hevc_now ? hevc_cmd_count : avc_cmd_count;
  assign cmd_unary = hevc_now ? hevc_cmd_unary : avc_cmd_unary;
  assign cmd_load = hevc_now ? hevc_cmd_load : avc_cmd_load;
  assign cmd_load_slot = hevc_now ? hevc_cmd_load_slot : avc_cmd_load_slot;
  assign cmd_load_word = hevc_now ? hevc_cmd_load_word : avc_cmd_load_word;
  assign next_index0 = hevc_now ? hevc_next_index0 : avc_next_index0;
  assign next_index1 = hevc_now ? hevc_next_index1 : avc_next_index1;
  assign progress = hevc_now ? hevc_progress : avc_progress;
  assign cur_addr = hevc_now ? hevc_cur_addr : avc_cur_addr;
  assign save_point = hevc_now ? hevc_save_point : avc_save_point;
  assign slice_end = hevc_now ? hevc_slice_end : avc_slice_end;
  assign substream_end = hevc_now ? hevc_substream_end : avc_substream_end;
  assign needs_line = hevc_now ? hevc_needs_line : avc_needs_line;
  assign line_req = hevc_now ? hevc_line_req : avc_line_req;
  assign line_we = hevc_now ? hevc_line_we : avc_line_we;
  assign line_addr = hevc_now ? hevc_line_addr : avc_line_addr;
  assign line_wdata = hevc_now ? hevc_line_wdata : avc_line_wdata;
  assign elem_valid = hevc_now ? hevc_elem_valid : avc_elem_valid;
  assign elem = hevc_now ? hevc_elem : avc_elem;
  assign err_valid = hevc_now ? hevc_err_valid : avc_err_valid;
  assign err_cause = hevc_now ? hevc_err_cause : avc_err_cause;
  assign err_id = hevc_now ? hevc_err_id : avc_err_id;

endmodule
