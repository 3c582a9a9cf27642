// Propus-SED: H.264 and HEVC bitstream syntax-error detector and resynchronizer.
module propus_sed
  import sed_pkg::*;
(
  // STREAM INPUT
  input  logic es_clk,
  input  logic es_rst_n,
  input  logic [31:0] es_tdata,
  input  logic [3:0] es_tkeep,
  input  logic es_tlast,
  input  logic es_tvalid,
  output logic es_tready,

  // AHB-LITE
  input  logic hclk,
  input  logic ahb_hresetn,
  input  logic ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // CLOCKS AND RESET
  input  logic pll_hi,
  input  logic pll_lo,
  input  logic core_rst_n,

  // DAMAGE RECORDS
  output logic core_clk_out,
  output logic dmg_valid,
  input  logic dmg_ready,
  output logic [63:0] dmg_data,

  // TEST
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // CLOCKS AND RESETS
  logic core_clk;
  logic es_clk_root;
  logic hclk_root;
  logic core_rst;
  logic es_rst;
  logic ahb_rst;
  logic core_rst_es;
  logic core_rst_ahb;
  logic es_rst_core;
  logic ahb_rst_core;
  logic quiesce_req;
  logic quiesce_ack_scanner;
  logic quiesce_ack_dispatch;
  logic [NUM_ENGINES-1:0] quiesce_ack_engine;
  logic quiesce_ack_tracker;
  logic rate_req_lo;
  logic rate_is_lo;
  logic rate_busy;

  sed_clk_rst u_clk_rst (
    .pll_hi(pll_hi),
    .pll_lo(pll_lo),
    .scan_clk(scan_clk),
    .es_clk(es_clk),
    .hclk(hclk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .core_rst_n(core_rst_n),
    .es_rst_n(es_rst_n),
    .ahb_hresetn(ahb_hresetn),
    .core_clk(core_clk),
    .es_clk_root(es_clk_root),
    .hclk_root(hclk_root),
    .core_clk_out(core_clk_out),
    .core_rst(core_rst),
    .es_rst(es_rst),
    .ahb_rst(ahb_rst),
    .core_rst_es(core_rst_es),
    .core_rst_ahb(core_rst_ahb),
    .es_rst_core(es_rst_core),
    .ahb_rst_core(ahb_rst_core),
    .rate_req_lo(rate_req_lo),
    .rate_is_lo(rate_is_lo),
    .rate_busy(rate_busy),
    .quiesce_req(quiesce_req),
    .quiesce_ack(quiesce_ack_scanner & quiesce_ack_dispatch & (&quiesce_ack_engine) & quiesce_ack_tracker)
  );

  // UNIT CLOCK GATES
  logic clk_scanner;
  logic clk_bsbuf;
  logic clk_parser;
  logic clk_dispatch;
  logic clk_init;
  logic clk_ckpt;
  logic clk_tracker;
  logic [NUM_ENGINES-1:0] clk_engine;
  logic clk_req_scanner;
  logic clk_req_bsbuf;
  logic clk_req_parser;
  logic clk_req_dispatch;
  logic clk_req_init;
  logic clk_req_ckpt;
  logic clk_req_tracker;
  logic [NUM_ENGINES-1:0] clk_req_engine;

  sed_clk_gate u_gate_scanner (.clk(core_clk), .enable(clk_req_scanner | core_rst), .test_enable(scan_en), .gclk(clk_scanner));
  sed_clk_gate u_gate_bsbuf (.clk(core_clk), .enable(clk_req_bsbuf | core_rst), .test_enable(scan_en), .gclk(clk_bsbuf));
  sed_clk_gate u_gate_parser (.clk(core_clk), .enable(clk_req_parser | core_rst), .test_enable(scan_en), .gclk(clk_parser));
  sed_clk_gate u_gate_dispatch (.clk(core_clk), .enable(clk_req_dispatch | core_rst), .test_enable(scan_en), .gclk(clk_dispatch));
  sed_clk_gate u_gate_init (.clk(core_clk), .enable(clk_req_init | core_rst), .test_enable(scan_en), .gclk(clk_init));
  sed_clk_gate u_gate_ckpt (.clk(core_clk), .enable(clk_req_ckpt | core_rst), .test_enable(scan_en), .gclk(clk_ckpt));
  sed_clk_gate u_gate_tracker (.clk(core_clk), .enable(clk_req_tracker | core_rst), .test_enable(scan_en), .gclk(clk_tracker));

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine_gate
    sed_clk_gate u_gate_engine (.clk(core_clk), .enable(clk_req_engine[e] | core_rst), .test_enable(scan_en), .gclk(clk_engine[e]));
  end

  // CONFIGURATION AND EVENTS
  logic cfg_standard;
  logic cfg_enable;
  logic map_clear_req;
  logic map_clear_busy;
  logic init_wr_valid;
  logic [7:0] init_wr_addr;
  logic [255:0] init_wr_data;
  logic init_wr_done;
  logic map_rd_req;
  logic [7:0] map_rd_addr;
  logic map_rd_valid;
  logic [127:0] map_rd_data;
  logic scanner_idle;
  logic parser_idle;
  logic dispatch_idle;
  logic tracker_idle;
  logic fifo_empty;
  logic nal_seen;
  logic record_sent;

  // STREAM INGRESS
  logic fifo_valid;
  logic fifo_ready;
  es_word_t fifo_word;

  sed_es_ingress u_ingress (
    .es_clk(es_clk_root),
    .es_rst(es_rst | core_rst_es),
    .es_rst_n(es_rst_n),
    .es_tdata(es_tdata),
    .es_tkeep(es_tkeep),
    .es_tlast(es_tlast),
    .es_tvalid(es_tvalid),
    .es_tready(es_tready),
    .clk(core_clk),
    .rst(core_rst | es_rst_core),
    .fifo_valid(fifo_valid),
    .fifo_ready(fifo_ready),
    .fifo_word(fifo_word),
    .fifo_empty(fifo_empty)
  );

  // START-CODE SCANNER
  logic bs_wr_valid;
  logic bs_wr_ready;
  logic [127:0] bs_wr_data;
  logic [15:0] bs_wr_wpos;
  logic [15:0] bs_release_wpos;
  logic nal_valid;
  logic nal_ready;
  nal_start_t nal_start;
  logic nal_end_valid;
  nal_end_t nal_end;
  logic ep_valid;
  ep_t ep;

  sed_scanner u_scanner (
    .clk(clk_scanner),
    .rst(core_rst),
    .cfg_enable(cfg_enable),
    .fifo_valid(fifo_valid),
    .fifo_ready(fifo_ready),
    .fifo_word(fifo_word),
    .bs_wr_valid(bs_wr_valid),
    .bs_wr_ready(bs_wr_ready),
    .bs_wr_data(bs_wr_data),
    .nal_valid(nal_valid),
    .nal_ready(nal_ready),
    .nal_start(nal_start),
    .nal_end_valid(nal_end_valid),
    .nal_end(nal_end),
    .ep_valid(ep_valid),
    .ep(ep),
    .nal_seen(nal_seen),
    .quiesce_req(quiesce_req),
    .quiesce_ack(quiesce_ack_scanner),
    .idle(scanner_idle),
    .clk_req(clk_req_scanner)
  );

  // BITSTREAM BUFFER
  logic [NUM_READERS-1:0] rd_req;
  logic [NUM_READERS-1:0][15:0] rd_wpos;
  logic [NUM_READERS-1:0] rd_gnt;
  logic [NUM_READERS-1:0] rd_valid;
  logic [127:0] rd_data;

  sed_bsbuf u_bsbuf (
    .clk(clk_bsbuf),
    .rst(core_rst),
    .bs_wr_valid(bs_wr_valid),
    .bs_wr_ready(bs_wr_ready),
    .bs_wr_data(bs_wr_data),
    .bs_wr_wpos(bs_wr_wpos),
    .bs_release_wpos(bs_release_wpos),
    .rd_req(rd_req),
    .rd_wpos(rd_wpos),
    .rd_gnt(rd_gnt),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .clk_req(clk_req_bsbuf)
  );

  // HEADER PARSER
  logic slice_valid;
  logic slice_ready;
  slice_desc_t slice_desc;
  logic entry_valid;
  logic entry_ready;
  entry_t entry;
  logic entry_wait;
  logic hdr_rec_valid;
  record_t hdr_rec;
  logic hdr_rec_ready;
  logic [15:0] parse_wpos;

  sed_hdr_parser u_parser (
    .clk(clk_parser),
    .rst(core_rst),
    .cfg_standard(cfg_standard),
    .nal_valid(nal_valid),
    .nal_ready(nal_ready),
    .nal_start(nal_start),
    .nal_end_valid(nal_end_valid),
    .nal_end(nal_end),
    .ep_valid(ep_valid),
    .ep(ep),
    .bs_wr_wpos(bs_wr_wpos),
    .rd_req(rd_req[0]),
    .rd_wpos(rd_wpos[0]),
    .rd_gnt(rd_gnt[0]),
    .rd_valid(rd_valid[0]),
    .rd_data(rd_data),
    .slice_valid(slice_valid),
    .slice_ready(slice_ready),
    .slice_desc(slice_desc),
    .entry_valid(entry_valid),
    .entry_ready(entry_ready),
    .entry(entry),
    .entry_wait(entry_wait),
    .hdr_rec_valid(hdr_rec_valid),
    .hdr_rec_ready(hdr_rec_ready),
    .hdr_rec(hdr_rec),
    .parse_wpos(parse_wpos),
    .idle(parser_idle),
    .clk_req(clk_req_parser)
  );

  // DISPATCHER
  logic [NUM_ENGINES-1:0] launch_valid;
  logic [NUM_ENGINES-1:0] launch_ready;
  launch_t launch;
  logic [NUM_ENGINES-1:0] squash;
  logic [NUM_ENGINES-1:0][15:0] ctu_limit;
  logic [NUM_ENGINES-1:0] row_end_valid;
  row_end_t row_end;
  logic [NUM_ENGINES-1:0] row_end_near;
  logic [NUM_ENGINES-1:0][15:0] progress;
  logic [NUM_ENGINES-1:0][19:0] decode_bytes;
  logic [NUM_ENGINES-1:0] done_valid;
  done_t [NUM_ENGINES-1:0] done;
  logic [NUM_ENGINES-1:0] engine_busy;
  logic retire_valid;
  logic retire_ready;
  retire_t retire;

  sed_dispatch u_dispatch (
    .clk(clk_dispatch),
    .rst(core_rst),
    .slice_valid(slice_valid),
    .slice_ready(slice_ready),
    .slice_desc(slice_desc),
    .entry_valid(entry_valid),
    .entry_ready(entry_ready),
    .entry(entry),
    .entry_wait(entry_wait),
    .nal_end_valid(nal_end_valid),
    .nal_end(nal_end),
    .parse_wpos(parse_wpos),
    .bs_wr_wpos(bs_wr_wpos),
    .rd_gnt(rd_gnt[NUM_READERS-1:1]),
    .rd_wpos(rd_wpos[NUM_READERS-1:1]),
    .bs_release_wpos(bs_release_wpos),
    .launch_valid(launch_valid),
    .launch_ready(launch_ready),
    .launch(launch),
    .squash(squash),
    .ctu_limit(ctu_limit),
    .row_end_valid(row_end_valid),
    .row_end(row_end),
    .row_end_near(row_end_near),
    .progress(progress),
    .decode_bytes(decode_bytes),
    .done_valid(done_valid),
    .done(done),
    .engine_busy(engine_busy),
    .retire_valid(retire_valid),
    .retire_ready(retire_ready),
    .retire(retire),
    .quiesce_req(quiesce_req),
    .quiesce_ack(quiesce_ack_dispatch),
    .idle(dispatch_idle),
    .clk_req(clk_req_dispatch)
  );

  // CONTEXT INITIALIZATION TABLE
  logic [NUM_ENGINES-1:0] init_req;
  init_req_t [NUM_ENGINES-1:0] init_req_info;
  logic [NUM_ENGINES-1:0] init_gnt;
  logic init_valid;
  logic [2:0] init_engine;
  logic [6:0] init_word;
  logic [62:0] init_data;
  logic init_last;

  sed_ctx_init_table u_init (
    .clk(clk_init),
    .rst(core_rst),
    .init_wr_valid(init_wr_valid),
    .init_wr_addr(init_wr_addr),
    .init_wr_data(init_wr_data),
    .init_wr_done(init_wr_done),
    .init_req(init_req),
    .init_req_info(init_req_info),
    .init_gnt(init_gnt),
    .init_valid(init_valid),
    .init_engine(init_engine),
    .init_word(init_word),
    .init_data(init_data),
    .init_last(init_last),
    .clk_req(clk_req_init)
  );

  // CHECKPOINT AND LINE STORE
  logic [NUM_ENGINES-1:0] cl_req;
  logic [NUM_ENGINES-1:0] cl_we;
  logic [NUM_ENGINES-1:0][7:0] cl_addr;
  logic [NUM_ENGINES-1:0][127:0] cl_wdata;
  logic [NUM_ENGINES-1:0] cl_gnt;
  logic [NUM_ENGINES-1:0] cl_rvalid;
  logic [127:0] cl_rdata;

  sed_ckpt_line u_ckpt (
    .clk(clk_ckpt),
    .rst(core_rst),
    .cl_req(cl_req),
    .cl_we(cl_we),
    .cl_addr(cl_addr),
    .cl_wdata(cl_wdata),
    .cl_gnt(cl_gnt),
    .cl_rvalid(cl_rvalid),
    .cl_rdata(cl_rdata),
    .clk_req(clk_req_ckpt)
  );

  // CABAC ENGINES AND RANGE LANES
  logic [NUM_ENGINES-1:0][2:0] engine_id;
  logic [NUM_ENGINES-1:0] elem_valid;
  elem_t [NUM_ENGINES-1:0] elem;
  logic [NUM_ENGINES-1:0] err_valid;
  logic [NUM_ENGINES-1:0][3:0] err_cause;
  logic [NUM_ENGINES-1:0][7:0] err_id;
  logic [NUM_ENGINES-1:0][15:0] err_addr;
  logic [NUM_ENGINES-1:0] lane_rec_valid;
  logic [NUM_ENGINES-1:0] range_fail;
  logic [NUM_ENGINES-1:0][15:0] range_fail_addr;
  record_t [NUM_ENGINES-1:0] lane_rec;

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine_id
    assign engine_id[e] = 3'(e);
  end

  sed_engine u_engine [NUM_ENGINES-1:0] (
    .clk(clk_engine),
    .rst(core_rst),
    .engine_id(engine_id),
    .launch_valid(launch_valid),
    .launch_ready(launch_ready),
    .launch(launch),
    .squash(squash),
    .ctu_limit(ctu_limit),
    .row_end_valid(row_end_valid),
    .row_end(row_end),
    .row_end_near(row_end_near),
    .progress(progress),
    .decode_bytes(decode_bytes),
    .done_valid(done_valid),
    .done(done),
    .busy(engine_busy),
    .nal_end_valid(nal_end_valid),
    .nal_end(nal_end),
    .bs_wr_wpos(bs_wr_wpos),
    .rd_req(rd_req[NUM_READERS-1:1]),
    .rd_wpos(rd_wpos[NUM_READERS-1:1]),
    .rd_gnt(rd_gnt[NUM_READERS-1:1]),
    .rd_valid(rd_valid[NUM_READERS-1:1]),
    .rd_data(rd_data),
    .init_req(init_req),
    .init_req_info(init_req_info),
    .init_gnt(init_gnt),
    .init_valid(init_valid),
    .init_engine(init_engine),
    .init_word(init_word),
    .init_data(init_data),
    .init_last(init_last),
    .cl_req(cl_req),
    .cl_we(cl_we),
    .cl_addr(cl_addr),
    .cl_wdata(cl_wdata),
    .cl_gnt(cl_gnt),
    .cl_rvalid(cl_rvalid),
    .cl_rdata(cl_rdata),
    .elem_valid(elem_valid),
    .elem(elem),
    .err_valid(err_valid),
    .err_cause(err_cause),
    .err_id(err_id),
    .err_addr(err_addr),
    .range_fail(range_fail),
    .range_fail_addr(range_fail_addr),
    .quiesce_req(quiesce_req),
    .quiesce_ack(quiesce_ack_engine),
    .clk_req(clk_req_engine)
  );

  sed_range_check u_range [NUM_ENGINES-1:0] (
    .clk(clk_engine),
    .rst(core_rst),
    .lane_id(engine_id),
    .launch_valid(launch_valid & launch_ready),
    .launch(launch),
    .elem_valid(elem_valid),
    .elem(elem),
    .err_valid(err_valid),
    .err_cause(err_cause),
    .err_id(err_id),
    .err_addr(err_addr),
    .rec_valid(lane_rec_valid),
    .rec(lane_rec),
    .range_fail(range_fail),
    .range_fail_addr(range_fail_addr)
  );

  // SLICE-ADDRESS TRACKER
  record_t dmg_record;

  sed_tracker u_tracker (
    .clk(clk_tracker),
    .rst(core_rst),
    .lane_rec_valid(lane_rec_valid),
    .lane_rec(lane_rec),
    .hdr_rec_valid(hdr_rec_valid),
    .hdr_rec_ready(hdr_rec_ready),
    .hdr_rec(hdr_rec),
    .retire_valid(retire_valid),
    .retire_ready(retire_ready),
    .retire(retire),
    .dmg_valid(dmg_valid),
    .dmg_ready(dmg_ready),
    .dmg_data(dmg_record),
    .map_rd_req(map_rd_req),
    .map_rd_addr(map_rd_addr),
    .map_rd_valid(map_rd_valid),
    .map_rd_data(map_rd_data),
    .map_clear_req(map_clear_req),
    .map_clear_busy(map_clear_busy),
    .record_sent(record_sent),
    .quiesce_req(quiesce_req),
    .quiesce_ack(quiesce_ack_tracker),
    .idle(tracker_idle),
    .clk_req(clk_req_tracker)
  );

  assign dmg_data = dmg_record;

  // AHB-LITE REGISTERS
  logic core_idle;

  assign core_idle = fifo_empty & scanner_idle & parser_idle & dispatch_idle & tracker_idle;

  sed_ahb_regs u_ahb (
    .hclk(hclk_root),
    .ahb_rst(ahb_rst),
    .ahb_hresetn(ahb_hresetn),
    .core_rst_ahb(core_rst_ahb),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .clk(core_clk),
    .rst(core_rst | ahb_rst_core),
    .cfg_standard(cfg_standard),
    .cfg_enable(cfg_enable),
    .map_clear_req(map_clear_req),
    .map_clear_busy(map_clear_busy),
    .rate_req_lo(rate_req_lo),
    .rate_is_lo(rate_is_lo),
    .rate_busy(rate_busy),
    .init_wr_valid(init_wr_valid),
    .init_wr_addr(init_wr_addr),
    .init_wr_data(init_wr_data),
    .init_wr_done(init_wr_done),
    .map_rd_req(map_rd_req),
    .map_rd_addr(map_rd_addr),
    .map_rd_valid(map_rd_valid),
    .map_rd_data(map_rd_data),
    .core_idle(core_idle),
    .nal_seen(nal_seen),
    .retire_seen(retire_valid & retire_ready),
    .retire_bins(retire.bin_count),
    .record_sent(record_sent)
  );

  // SCAN OUTPUTS
  // Chains are stitched after placement; until then the outputs are held low.
  assign scan_out = '0;

endmodule
