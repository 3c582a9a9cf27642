// CABAC engine: job control, context store, bitstream window and syntax sequencer.
module sed_engine
  import sed_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [2:0] engine_id,

  // JOBS
  input  logic launch_valid,
  output logic launch_ready,
  input  launch_t launch,
  input  logic squash,
  input  logic [15:0] ctu_limit,
  input  logic row_end_valid,
  input  row_end_t row_end,
  input  logic row_end_near,
  output logic [15:0] progress,
  output logic [19:0] decode_bytes,
  output logic done_valid,
  output done_t done,
  output logic busy,

  // BITSTREAM
  input  logic nal_end_valid,
  input  nal_end_t nal_end,
  input  logic [15:0] bs_wr_wpos,
  output logic rd_req,
  output logic [15:0] rd_wpos,
  input  logic rd_gnt,
  input  logic rd_valid,
  input  logic [127:0] rd_data,

  // CONTEXT INITIALIZATION
  output logic init_req,
  output init_req_t init_req_info,
  input  logic init_gnt,
  input  logic init_valid,
  input  logic [2:0] init_engine,
  input  logic [6:0] init_word,
  input  logic [62:0] init_data,
  input  logic init_last,

  // CHECKPOINT AND LINE STORE
  output logic cl_req,
  output logic cl_we,
  output logic [7:0] cl_addr,
  output logic [127:0] cl_wdata,
  input  logic cl_gnt,
  input  logic cl_rvalid,
  input  logic [127:0] cl_rdata,

  // ELEMENTS AND ERRORS
  output logic elem_valid,
  output elem_t elem,
  output logic err_valid,
  output logic [3:0] err_cause,
  output logic [7:0] err_id,
  output logic [15:0] err_addr,
  input  logic range_fail,
  input  logic [15:0] range_fail_addr,

  // QUIESCE AND CLOCK
  input  logic quiesce_req,
  output logic quiesce_ack,
  output logic clk_req
);

  // CHECKPOINT LAYOUT
  localparam logic [7:0] CHECKPOINT_BASE = 8'd128;
  localparam int CHECKPOINT_LINES = 10;         // two context words a line
  localparam logic [6:0] HEVC_CONTEXT_WORDS = 7'd20;
  localparam logic [6:0] AVC_CONTEXT_WORDS = 7'd45;

  // ELEMENT IDS OF ENGINE ERRORS
  localparam logic [7:0] ID_SUBSET_END = 8'd49;
  localparam logic [7:0] ID_DATA_END = 8'd61;
  localparam logic [7:0] ID_SLICE_END = 8'd62;

  typedef enum logic [3:0] {
    IDLE,
    TABLE_REQUEST,
    TABLE_LOAD,
    CHECKPOINT_LOAD,
    ARITH_START,
    RUN,
    CHECKPOINT_SAVE,
    END_CHECK,
    FINISH
  } job_state_t;

  job_state_t state_q;
  launch_t job_q;
  logic end_known_q;
  bpos_t end_pos_q;
  logic [23:0] bin_count_q;
  logic bin_taken_q;                            // regular bin of the last cycle, not yet counted
  logic [23:0] bins_now;
  logic save_done_q;
  logic save_at_end_q;
  logic [1:0] finish_status_q;
  logic [15:0] finish_addr_q;
  logic quiesce_ack_q;
  logic arith_started_q;
  logic seq_start_q;

  // SUBUNIT SIGNALS
  logic fetch_in_flight;
  logic refill_valid;
  logic [31:0] refill_data;
  logic [5:0] refill_bits;
  logic refill_ready;
  logic arith_clear;
  logic arith_start;
  logic arith_ready;
  logic bin;
  logic follow_bin;
  logic [3:0] bypass_bins;
  logic [2:0] bypass_done;
  logic terminate_bin;
  logic last_bit;
  logic [23:0] bits_read;
  logic [7:0] next_bits;
  logic seq_go;
  logic seq_start;
  logic seq_step;
  logic cmd_regular;
  logic cmd_bypass;
  logic cmd_terminate;
  logic cmd_follow_bypass;
  logic cmd_follow_terminate;
  logic [2:0] cmd_count;
  logic cmd_unary;
  logic cmd_load;
  logic cmd_load_slot;
  logic [6:0] cmd_load_word;
  logic [4:0] next_index0;
  logic [4:0] next_index1;
  logic cur_mps;
  logic [3:0][7:0] cur_range_lps;
  logic [3:0][2:0] cur_lps_shift;
  logic load_busy;
  logic [1:0][6:0] slot_word;
  logic [1:0] slot_valid;
  logic other_write;
  logic [6:0] other_waddr;
  logic [62:0] other_wdata;
  logic other_read;
  logic [6:0] other_raddr;
  logic [62:0] other_rdata;
  logic ram_read;
  logic [6:0] ram_raddr;
  logic [63:0] ram_rdata;
  logic ram_write;
  logic [6:0] ram_waddr;
  logic [63:0] ram_wdata;
  logic [15:0] seq_progress;
  logic [15:0] seq_addr;
  logic seq_save_point;
  logic seq_slice_end;
  logic seq_substream_end;
  logic seq_needs_line;
  logic seq_err_valid;
  logic [3:0] seq_err_cause;
  logic [7:0] seq_err_id;
  logic seq_line_req;
  logic seq_line_we;
  logic [7:0] seq_line_addr;
  logic [127:0] seq_line_wdata;
  logic seq_line_gnt;
  logic seq_line_rvalid;

  // JOB START
  logic launch_accept;
  logic running;

  assign busy = state_q != IDLE;
  assign launch_ready = (state_q == IDLE) && !quiesce_req;
  assign launch_accept = launch_valid && launch_ready;
  assign running = state_q == RUN;
  assign progress = seq_progress;

  // NAL END OF THE JOB
  logic end_seen;

  assign end_seen = nal_end_valid && (nal_end.index == (launch_accept ? launch.desc.nal_index : job_q.desc.nal_index));

  // END FROM THE ROW BELOW
  // The dispatcher sends the entry point of the row below once it is known, as the end of
  // this row's data, or tells that the row below starts serially and no end is compared.
  logic row_end_pending_q;
  logic entry_bound_q;                          // the data end is the row below's entry point
  logic row_end_take;
  logic row_end_bound;

  assign row_end_take = row_end_valid && busy && row_end_pending_q;
  assign row_end_bound = row_end_take && row_end.bounded;

  logic end_update;
  bpos_t end_update_pos;

  assign end_update = launch_accept || row_end_bound || (end_seen && busy && !end_known_q);

  always_comb begin
    end_update_pos = nal_end.end_pos;
    if (launch_accept && launch.end_known)
      end_update_pos = launch.end_pos;
    else if (row_end_bound)
      end_update_pos = row_end.end_pos;
  end

  // BIN COUNT
  // The count takes a bin one cycle late, so the bin decoder's result reaches only one flop.
  logic range_stop;

  assign range_stop = range_fail && busy && (state_q != FINISH);
  assign bins_now = bin_count_q + {23'd0, bin_taken_q};

  always_ff @(posedge clk) begin
    if (rst)
      bin_taken_q <= 1'b0;
    else
      bin_taken_q <= seq_step && cmd_regular && !launch_accept && !range_stop;
  end

  // BINS UP TO THE LAST ELEMENT
  // A range failure names the element registered two cycles earlier, and bins decoded since
  // then are not counted.
  logic [23:0] element_bins_q;

  always_ff @(posedge clk) begin
    if (rst)
      element_bins_q <= '0;
    else
      element_bins_q <= bins_now;
  end

  // DATA OVERRUN
  logic [19:0] data_bytes;
  logic [23:0] data_bits;
  logic [23:0] data_bits_q;
  logic end_ready_q;                            // data_bits_q holds the known end
  logic [15:0] previous_addr_q;
  logic overrun;

  // A row whose entry point lies at or past its data end has no data, and its first bit
  // overruns. Both positions are taken from the slice data start, so that the comparison
  // sees no wrap of the buffer position.
  logic [19:0] end_offset;
  logic [19:0] start_offset;
  logic [19:0] end_distance;
  logic no_data;
  logic no_data_q;

  assign end_offset = end_pos_q - job_q.desc.data_start;
  assign start_offset = job_q.start - job_q.desc.data_start;
  assign end_distance = end_pos_q - job_q.start;
  assign no_data = end_offset <= start_offset;
  assign data_bytes = no_data ? '0 : end_distance;
  assign data_bits = {1'b0, data_bytes, 3'd0};

  // The bin that read past the end stops the sequencer in the next cycle, so the record names
  // that bin's unit and the bin count ends with it.
  assign overrun = running && end_ready_q && (bits_read > data_bits_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      data_bits_q <= '0;
      end_ready_q <= 1'b0;
      no_data_q <= 1'b0;
      previous_addr_q <= '0;
    end else begin
      data_bits_q <= data_bits;
      end_ready_q <= end_known_q && !launch_accept;
      no_data_q <= end_known_q && !launch_accept && no_data;
      previous_addr_q <= seq_addr;
    end
  end

  // END OF SLICE CHECK
  logic [2:0] pad_bits;
  logic [7:0] pad_mask;
  logic [23:0] aligned_bits;
  logic stop_bits_ok;
  logic end_position_ok;

  assign pad_bits = 3'd0 - bits_read[2:0];
  assign pad_mask = ~(8'hff >> pad_bits);
  assign aligned_bits = bits_read + {21'd0, pad_bits};
  assign stop_bits_ok = last_bit && ((next_bits & pad_mask) == 8'd0);
  assign end_position_ok = aligned_bits == data_bits;

  // DECODE POSITION
  // Bytes from the job's start to the end of the byte that holds the last bit taken, one
  // cycle late. At a substream's end this is where the next row of a serial slice starts.
  // The count starts again from zero as a launch is taken, because the bin decoder clears
  // only then.
  always_ff @(posedge clk) begin
    if (rst || launch_accept)
      decode_bytes <= '0;
    else
      decode_bytes <= aligned_bits[22:3];
  end

  // CONTEXT COUNT
  logic [6:0] context_words;

  assign context_words = job_q.desc.standard ? HEVC_CONTEXT_WORDS : AVC_CONTEXT_WORDS;

  // INIT TABLE REQUEST
  logic [5:0] clipped_qp;

  always_comb begin
    clipped_qp = 6'(job_q.desc.qp);
    if (job_q.desc.qp < 0)
      clipped_qp = 6'd0;
    else if (job_q.desc.qp > 7'sd51)
      clipped_qp = 6'd51;
  end

  assign init_req = state_q == TABLE_REQUEST;
  assign init_req_info.set = job_q.desc.init_set;
  assign init_req_info.qp = clipped_qp;
  assign init_req_info.words = context_words;

  // CHECKPOINT TRANSFERS
  logic [4:0] line_q;                           // checkpoint line in transfer
  logic [1:0] half_q;                           // context words of the line handled
  logic [4:0] request_line_q;                   // checkpoint lines granted
  logic [127:0] ckpt_data_q;
  logic ckpt_req_q;
  logic ckpt_we_q;
  logic [7:0] ckpt_addr_q;
  logic [7:0] checkpoint_addr;
  logic [7:0] segment_addr;                     // checkpoint for the next dependent segment
  logic [6:0] save_word_q;                      // next context word to read
  logic [1:0] save_return_q;                    // reads one and two cycles old
  logic [1:0] save_odd_q;
  logic [4:0] lines_started_q;
  logic [4:0] lines_written_q;
  logic assembled_q;                            // ckpt_data_q holds a whole line
  logic [127:0] save_line_q;

  assign checkpoint_addr = CHECKPOINT_BASE + {2'd0, job_q.ckpt_save_slot, 4'd0};
  assign segment_addr = CHECKPOINT_BASE + {2'd0, job_q.ckpt_save_slot[1], 1'b1, 4'd0};

  // Line-store traffic of the sequencer shares the port, which is idle during checkpoint transfers.
  // In RUN this is seq_go's term written out, so that the bin commands stay off the arbiter's path.
  always_comb begin
    cl_req = ckpt_req_q;
    cl_we = ckpt_we_q;
    cl_addr = ckpt_addr_q;
    cl_wdata = save_line_q;
    if (state_q == RUN) begin
      cl_req = seq_line_req && !quiesce_req && !overrun;
      cl_we = seq_line_we;
      cl_addr = seq_line_addr;
      cl_wdata = seq_line_wdata;
    end
  end

  assign seq_line_gnt = (state_q == RUN) && cl_gnt;
  // Reads of a squashed job can still return after the next launch, and are dropped.
  logic [1:0] cl_pending_q;
  logic [1:0] cl_discard_q;
  logic [1:0] cl_outstanding;
  logic cl_return;

  assign cl_outstanding = cl_pending_q + 2'(cl_gnt && !cl_we) - 2'(cl_rvalid);
  assign cl_return = cl_rvalid && (cl_discard_q == 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      cl_pending_q <= '0;
      cl_discard_q <= '0;
    end else begin
      cl_pending_q <= cl_outstanding;
      if (launch_accept)
        cl_discard_q <= cl_outstanding;
      else if (cl_rvalid && cl_discard_q != 2'd0)
        cl_discard_q <= cl_discard_q - 2'd1;
    end
  end

  assign seq_line_rvalid = (state_q == RUN) && cl_return;

  // INIT WORDS
  // Words are taken in order from word 0, because the tail of a stream granted to a squashed
  // job can still come out of the table after this job's grant.
  logic [6:0] init_expect_q;
  logic init_take;

  assign init_take = (state_q == TABLE_LOAD) && init_valid && (init_engine == engine_id)
                     && (init_word == init_expect_q);

  always_ff @(posedge clk) begin
    if (rst || launch_accept)
      init_expect_q <= '0;
    else if (init_take)
      init_expect_q <= init_expect_q + 7'd1;
  end

  // REGISTER-FILE WRITES FROM INIT AND CHECKPOINT LOAD
  always_comb begin
    other_write = 1'b0;
    other_waddr = init_word;
    other_wdata = init_data;
    if (init_take)
      other_write = 1'b1;
    if (state_q == CHECKPOINT_LOAD && half_q != 2'd0) begin
      other_write = 1'b1;
      other_waddr = {line_q[4:0], 1'b0} + 7'(half_q - 2'd1);
      other_wdata = (half_q == 2'd1) ? ckpt_data_q[62:0] : ckpt_data_q[126:64];
    end
  end

  // SAVE PIPELINE
  // Words are read one a cycle. A line waits in ckpt_data_q while the line before it is being
  // written, and no third line is read until that write is granted.
  logic save_grant;
  logic save_write_free;
  logic [4:0] lines_open;

  assign save_grant = ckpt_req_q && ckpt_we_q && cl_gnt;
  assign save_write_free = !ckpt_req_q || save_grant;
  assign lines_open = lines_started_q - lines_written_q - 5'(save_grant);
  assign other_read = (state_q == CHECKPOINT_SAVE) && (save_word_q < 7'(2 * CHECKPOINT_LINES))
                      && (save_word_q[0] || lines_open < 5'd2);
  assign other_raddr = save_word_q;

  // SEQUENCER CONTROL
  // The sequencer and the bin decoder start while the contexts load, so that the first
  // column search, the first window loads and the first 9 offset bits overlap the load.
  // The sequencer takes no bin before the load has ended.
  logic contexts_loading;
  logic loading;
  logic bin_command;

  assign contexts_loading = (state_q == TABLE_REQUEST) || (state_q == TABLE_LOAD)
                            || (state_q == CHECKPOINT_LOAD);
  assign loading = contexts_loading || (state_q == ARITH_START);
  assign bin_command = cmd_regular || cmd_bypass || cmd_terminate;

  // A quiesce stops the sequencer only when no line read is on its way, because the sequencer
  // takes the returning word in the cycle it arrives.
  logic line_read_open;

  assign line_read_open = running && (cl_pending_q != 2'd0);

  // Hold the sequencer at its save point from the first cycle of a row checkpoint. The row
  // below launches on this job's progress, so the CTU may be counted only after the last
  // checkpoint line is written.
  logic save_starting;

  assign save_starting = seq_save_point && job_q.ckpt_save && !save_done_q;
  assign seq_go = (running || (loading && !seq_start_q && !bin_command)) && (!quiesce_req || line_read_open)
                  && !overrun && !save_starting;
  assign arith_clear = launch_accept;
  assign arith_start = loading && !arith_started_q;
  assign seq_start = seq_start_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      arith_started_q <= 1'b0;
      seq_start_q <= 1'b0;
    end else begin
      seq_start_q <= launch_accept;
      if (launch_accept)
        arith_started_q <= 1'b0;
      else if (arith_start && arith_ready)
        arith_started_q <= 1'b1;
    end
  end

  logic arith_going;

  assign arith_going = arith_started_q || arith_ready;

  // JOB STATE MACHINE
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
      job_q <= '0;
      end_known_q <= 1'b0;
      end_pos_q <= '0;
      row_end_pending_q <= 1'b0;
      entry_bound_q <= 1'b0;
      bin_count_q <= '0;
      save_done_q <= 1'b0;
      save_at_end_q <= 1'b0;
      finish_status_q <= DONE_OK;
      finish_addr_q <= '0;
      line_q <= '0;
      half_q <= '0;
      request_line_q <= '0;
      ckpt_data_q <= '0;
      ckpt_req_q <= 1'b0;
      ckpt_we_q <= 1'b0;
      ckpt_addr_q <= '0;
      save_word_q <= '0;
      save_return_q <= '0;
      save_odd_q <= '0;
      lines_started_q <= '0;
      lines_written_q <= '0;
      assembled_q <= 1'b0;
      save_line_q <= '0;
      done_valid <= 1'b0;
      done <= '0;
      err_valid <= 1'b0;
      err_cause <= '0;
      err_id <= '0;
      err_addr <= '0;
    end else begin
      done_valid <= 1'b0;
      err_valid <= 1'b0;
      if ((end_seen && busy && !end_known_q) || row_end_bound)
        end_known_q <= 1'b1;
      if (end_update)
        end_pos_q <= end_update_pos;
      if (row_end_take) begin
        row_end_pending_q <= 1'b0;
        entry_bound_q <= row_end.bounded;
      end
      bin_count_q <= bins_now;
      save_return_q <= {save_return_q[0], other_read};
      save_odd_q <= {save_odd_q[0], other_raddr[0]};

      case (state_q)
        IDLE: begin
          if (launch_accept) begin
            job_q <= launch;
            end_known_q <= launch.end_known || end_seen;
            row_end_pending_q <= launch.row_end_pending;
            entry_bound_q <= 1'b0;
            bin_count_q <= '0;
            save_done_q <= 1'b0;
            save_at_end_q <= 1'b0;
            line_q <= '0;
            half_q <= '0;
            request_line_q <= '0;
            ckpt_req_q <= 1'b0;
            save_word_q <= '0;
            if (launch.ctx_from_ckpt) begin
              state_q <= CHECKPOINT_LOAD;
              ckpt_req_q <= 1'b1;
              ckpt_we_q <= 1'b0;
              ckpt_addr_q <= CHECKPOINT_BASE + {2'd0, launch.ckpt_load_slot, 4'd0};
            end else begin
              state_q <= TABLE_REQUEST;
            end
          end
        end

        TABLE_REQUEST: begin
          if (init_gnt)
            state_q <= TABLE_LOAD;
        end

        TABLE_LOAD: begin
          if (init_take && init_last)
            state_q <= arith_going ? RUN : ARITH_START;
        end

        // A line is requested every other cycle, because each returned line is written as two
        // context words in the two cycles after it arrives.
        CHECKPOINT_LOAD: begin
          if (ckpt_req_q && cl_gnt) begin
            ckpt_req_q <= 1'b0;
            ckpt_addr_q <= ckpt_addr_q + 8'd1;
            request_line_q <= request_line_q + 5'd1;
          end else if (!ckpt_req_q && request_line_q != 5'(CHECKPOINT_LINES)) begin
            ckpt_req_q <= 1'b1;
          end
          if (half_q == 2'd1)
            half_q <= 2'd2;
          if (half_q == 2'd2) begin
            half_q <= 2'd0;
            line_q <= line_q + 5'd1;
            if (line_q == 5'(CHECKPOINT_LINES - 1))
              state_q <= arith_going ? RUN : ARITH_START;
          end
          if (cl_return) begin
            ckpt_data_q <= cl_rdata;
            half_q <= 2'd1;
          end
        end

        ARITH_START: begin
          if (arith_going)
            state_q <= RUN;
        end

        RUN: begin
          if (overrun) begin
            state_q <= FINISH;
            finish_status_q <= DONE_ERROR;
            finish_addr_q <= previous_addr_q - 16'd1;
            err_valid <= 1'b1;
            err_cause <= CAUSE_DECODE;
            err_id <= ID_DATA_END;
            err_addr <= previous_addr_q;
          end else if (seq_err_valid) begin
            state_q <= FINISH;
            finish_status_q <= DONE_ERROR;
            finish_addr_q <= seq_addr - 16'd1;
            err_valid <= 1'b1;
            err_cause <= seq_err_cause;
            err_id <= seq_err_id;
            err_addr <= seq_addr;
          end else if (seq_needs_line) begin
            state_q <= FINISH;
            finish_status_q <= DONE_NEEDS_LINE;
            finish_addr_q <= seq_addr - 16'd1;
          end else if (save_starting) begin
            state_q <= CHECKPOINT_SAVE;
            save_done_q <= 1'b1;
            save_word_q <= '0;
            lines_started_q <= '0;
            lines_written_q <= '0;
            assembled_q <= 1'b0;
            ckpt_addr_q <= checkpoint_addr;
          end else if (seq_slice_end || seq_substream_end) begin
            state_q <= END_CHECK;
            save_at_end_q <= seq_slice_end;
          end
        end

        CHECKPOINT_SAVE: begin
          if (other_read) begin
            save_word_q <= save_word_q + 7'd1;
            if (!save_word_q[0])
              lines_started_q <= lines_started_q + 5'd1;
          end
          if (save_return_q[1] && !save_odd_q[1])
            ckpt_data_q[63:0] <= {1'b0, other_rdata};
          if (save_grant) begin
            ckpt_req_q <= 1'b0;
            ckpt_we_q <= 1'b0;
            ckpt_addr_q <= ckpt_addr_q + 8'd1;
            lines_written_q <= lines_written_q + 5'd1;
            if (lines_written_q == 5'(CHECKPOINT_LINES - 1)) begin
              if (save_at_end_q) begin
                state_q <= IDLE;
                done_valid <= 1'b1;
                done.status <= DONE_OK;
                done.last_addr <= seq_addr - 16'd1;
                done.bin_count <= bins_now;
              end else begin
                state_q <= RUN;
              end
            end
          end
          if (save_return_q[1] && save_odd_q[1]) begin
            if (save_write_free) begin
              save_line_q <= {1'b0, other_rdata, ckpt_data_q[63:0]};
              ckpt_req_q <= 1'b1;
              ckpt_we_q <= 1'b1;
            end else begin
              ckpt_data_q[127:64] <= {1'b0, other_rdata};
              assembled_q <= 1'b1;
            end
          end else if (assembled_q && save_write_free) begin
            save_line_q <= ckpt_data_q;
            ckpt_req_q <= 1'b1;
            ckpt_we_q <= 1'b1;
            assembled_q <= 1'b0;
          end
        end

        END_CHECK: begin
          if (arith_ready && (save_at_end_q ? end_known_q : !row_end_pending_q)) begin
            if (!stop_bits_ok || ((save_at_end_q || entry_bound_q) && !end_position_ok)) begin
              state_q <= FINISH;
              finish_status_q <= DONE_ERROR;
              finish_addr_q <= seq_addr - 16'd2;
              err_valid <= 1'b1;
              err_cause <= CAUSE_DECODE;
              err_id <= save_at_end_q ? ID_SLICE_END : ID_SUBSET_END;
              err_addr <= seq_addr - 16'd1;
            end else if (save_at_end_q && job_q.ckpt_save_segment) begin
              state_q <= CHECKPOINT_SAVE;
              save_done_q <= 1'b1;
              save_word_q <= '0;
              lines_started_q <= '0;
              lines_written_q <= '0;
              assembled_q <= 1'b0;
              ckpt_addr_q <= segment_addr;
            end else begin
              state_q <= IDLE;
              done_valid <= 1'b1;
              done.status <= DONE_OK;
              done.last_addr <= seq_addr - 16'd1;
              done.bin_count <= bins_now;
            end
          end
        end

        FINISH: begin
          done_valid <= 1'b1;
          done.status <= finish_status_q;
          done.last_addr <= finish_addr_q;
          done.bin_count <= bins_now;
          state_q <= IDLE;
        end

        default: state_q <= IDLE;
      endcase

      // A range failure arrives two cycles after its element, so it overrides an end found meanwhile.
      if (range_stop) begin
        state_q <= FINISH;
        bin_count_q <= element_bins_q;
        finish_status_q <= DONE_ERROR;
        finish_addr_q <= range_fail_addr - 16'd1;
        err_valid <= 1'b0;
        done_valid <= 1'b0;
      end

      if (squash && busy) begin
        state_q <= IDLE;
        done_valid <= 1'b1;
        done.status <= DONE_SQUASHED;
        done.last_addr <= seq_addr - 16'd1;
        done.bin_count <= bins_now;
        ckpt_req_q <= 1'b0;
        ckpt_we_q <= 1'b0;
      end
    end
  end

  // ROW CHECKPOINT ORDER
  always_ff @(posedge clk) begin
    if (!rst && state_q == CHECKPOINT_SAVE && !save_at_end_q)
      assert (seq_save_point)
        else $error("sequencer left its save point before the row checkpoint was stored");
  end

  // QUIESCE
  always_ff @(posedge clk) begin
    if (rst)
      quiesce_ack_q <= 1'b0;
    else
      quiesce_ack_q <= quiesce_req && !line_read_open;
  end

  assign quiesce_ack = quiesce_ack_q;
  // The done pulse needs one more edge to fall.
  assign clk_req = busy || launch_valid || fetch_in_flight || done_valid || (cl_pending_q != 2'd0)
                   || (quiesce_req != quiesce_ack_q);

  // BITSTREAM FETCH
  sed_engine_fetch u_fetch (
    .clk(clk),
    .rst(rst),
    .start(launch_accept),
    .start_pos(launch.start),
    .stop(state_q == IDLE),
    .hold(quiesce_req),
    .end_known(end_known_q),
    .end_pending(row_end_pending_q),
    .end_near(row_end_near),
    .no_data(no_data_q),
    .end_update(end_update),
    .end_update_pos(end_update_pos),
    .bs_wr_wpos(bs_wr_wpos),
    .rd_req(rd_req),
    .rd_wpos(rd_wpos),
    .rd_gnt(rd_gnt),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .refill_valid(refill_valid),
    .refill_data(refill_data),
    .refill_bits(refill_bits),
    .refill_ready(refill_ready),
    .in_flight(fetch_in_flight)
  );

  // BIN DECODER
  logic go_regular;
  logic go_bypass;
  logic go_terminate;

  assign go_regular = seq_go && cmd_regular;
  assign go_bypass = seq_go && cmd_bypass;
  assign go_terminate = seq_go && cmd_terminate;

  sed_engine_arith u_arith (
    .clk(clk),
    .rst(rst),
    .clear(arith_clear),
    .refill_valid(refill_valid),
    .refill_data(refill_data),
    .refill_bits(refill_bits),
    .refill_ready(refill_ready),
    .cmd_start(arith_start),
    .cmd_regular(go_regular),
    .cmd_bypass(go_bypass),
    .cmd_terminate(go_terminate),
    .cmd_follow_bypass(cmd_follow_bypass),
    .cmd_follow_terminate(cmd_follow_terminate),
    .cmd_count(cmd_count),
    .cmd_unary(cmd_unary),
    .cmd_mps(cur_mps),
    .cmd_range_lps(cur_range_lps),
    .cmd_lps_shift(cur_lps_shift),
    .cmd_ready(arith_ready),
    .bin(bin),
    .follow_bin(follow_bin),
    .bypass_bins(bypass_bins),
    .bypass_done(bypass_done),
    .terminate_bin(terminate_bin),
    .last_bit(last_bit),
    .bits_read(bits_read),
    .next_bits(next_bits)
  );

  // CONTEXT STORE
  sed_engine_contexts u_contexts (
    .clk(clk),
    .rst(rst),
    .clear(arith_clear),
    .loading(contexts_loading),
    .step(seq_step),
    .regular(cmd_regular),
    .bin(bin),
    .next_index0(next_index0),
    .next_index1(next_index1),
    .cur_mps(cur_mps),
    .cur_range_lps(cur_range_lps),
    .cur_lps_shift(cur_lps_shift),
    .load(cmd_load),
    .load_slot(cmd_load_slot),
    .load_word(cmd_load_word),
    .load_busy(load_busy),
    .slot_word(slot_word),
    .slot_valid(slot_valid),
    .other_write(other_write),
    .other_waddr(other_waddr),
    .other_wdata(other_wdata),
    .other_read(other_read),
    .other_raddr(other_raddr),
    .other_rdata(other_rdata),
    .ram_read(ram_read),
    .ram_raddr(ram_raddr),
    .ram_rdata(ram_rdata),
    .ram_write(ram_write),
    .ram_waddr(ram_waddr),
    .ram_wdata(ram_wdata)
  );

  sed_sram_128x64 u_ctx (
    .clk(clk),
    .read(ram_read),
    .raddr(ram_raddr),
    .rdata(ram_rdata),
    .write(ram_write),
    .waddr(ram_waddr),
    .wdata(ram_wdata)
  );

  // SYNTAX SEQUENCER
  sed_engine_syntax u_syntax (
    .clk(clk),
    .rst(rst),
    .start(seq_start),
    .job(job_q),
    .go(seq_go),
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
    .step(seq_step),
    .cmd_regular(cmd_regular),
    .cmd_bypass(cmd_bypass),
    .cmd_terminate(cmd_terminate),
    .cmd_follow_bypass(cmd_follow_bypass),
    .cmd_follow_terminate(cmd_follow_terminate),
    .cmd_count(cmd_count),
    .cmd_unary(cmd_unary),
    .cmd_load(cmd_load),
    .cmd_load_slot(cmd_load_slot),
    .cmd_load_word(cmd_load_word),
    .next_index0(next_index0),
    .next_index1(next_index1),
    .progress(seq_progress),
    .cur_addr(seq_addr),
    .save_point(seq_save_point),
    .slice_end(seq_slice_end),
    .substream_end(seq_substream_end),
    .needs_line(seq_needs_line),
    .line_req(seq_line_req),
    .line_we(seq_line_we),
    .line_addr(seq_line_addr),
    .line_wdata(seq_line_wdata),
    .line_gnt(seq_line_gnt),
    .line_rvalid(seq_line_rvalid),
    .line_rdata(cl_rdata),
    .elem_valid(elem_valid),
    .elem(elem),
    .err_valid(seq_err_valid),
    .err_cause(seq_err_cause),
    .err_id(seq_err_id)
  );

endmodule
