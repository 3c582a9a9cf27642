// Slice dispatcher: launch on free engines, wavefront and dependency waits, line ownership, squash, replay and retirement.
module sed_dispatch
  import sed_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic slice_valid,
  output logic slice_ready,
  input  slice_desc_t slice_desc,
  input  logic entry_valid,
  output logic entry_ready,
  input  entry_t entry,
  input  logic entry_wait,
  input  logic nal_end_valid,
  input  nal_end_t nal_end,
  input  logic [15:0] parse_wpos,
  input  logic [15:0] bs_wr_wpos,
  input  logic [NUM_ENGINES-1:0] rd_gnt,
  input  logic [NUM_ENGINES-1:0][15:0] rd_wpos,
  output logic [15:0] bs_release_wpos,

  output logic [NUM_ENGINES-1:0] launch_valid,
  input  logic [NUM_ENGINES-1:0] launch_ready,
  output launch_t launch,
  output logic [NUM_ENGINES-1:0] squash,
  output logic [NUM_ENGINES-1:0][15:0] ctu_limit,
  output logic [NUM_ENGINES-1:0] row_end_valid,
  output row_end_t row_end,
  output logic [NUM_ENGINES-1:0] row_end_near,
  input  logic [NUM_ENGINES-1:0][15:0] progress,
  input  logic [NUM_ENGINES-1:0][19:0] decode_bytes,
  input  logic [NUM_ENGINES-1:0] done_valid,
  input  done_t [NUM_ENGINES-1:0] done,
  input  logic [NUM_ENGINES-1:0] engine_busy,

  output logic retire_valid,
  input  logic retire_ready,
  output retire_t retire,

  input  logic quiesce_req,
  output logic quiesce_ack,
  output logic idle,
  output logic clk_req
);

  localparam int SLOTS = 8;
  localparam int SLOT_BITS = 3;
  localparam int ENGINE_BITS = $clog2(NUM_ENGINES);
  localparam int ENTRIES = 4;
  localparam int ENTRY_BITS = 2;
  localparam logic [15:0] BUFFER_WORDS = 16'd512;

  typedef enum logic [1:0] {
    ENGINE_FREE,
    ENGINE_RUNNING,
    ENGINE_SQUASHING
  } engine_state_t;

  function automatic logic [ENGINE_BITS-1:0] next_engine(input logic [ENGINE_BITS-1:0] e);
    if (32'(e) == NUM_ENGINES - 1)
      return '0;
    return e + 1'b1;
  endfunction

  function automatic logic [ENGINE_BITS-1:0] previous_engine(input int e);
    if (e == 0)
      return ENGINE_BITS'(NUM_ENGINES - 1);
    return ENGINE_BITS'(e - 1);
  endfunction

  // SLICE TABLE
  // Slot = sequence number modulo SLOTS. Slices enter in stream order and
  // leave in stream order, so the table is a ring from retire_seq to tail_seq.
  logic [7:0] retire_seq;
  logic [7:0] head_seq;
  logic [7:0] chain_seq;                        // first segment of the open chain
  logic [7:0] tail_seq;
  logic [SLOTS-1:0] slot_valid;
  // The sequence number is not stored, because slice k always sits in slot
  // k modulo SLOTS between retire_seq and tail_seq.
  localparam int BODY_BITS = $bits(slice_desc_t) - 8;
  logic [BODY_BITS-1:0] slot_body [SLOTS];
  slice_desc_t slot_desc [SLOTS];                // sequence number field zero
  logic [SLOTS-1:0] slot_launched;       // every job launched or dropped
  logic [SLOTS-1:0] slot_owner;          // holds its line
  logic [SLOTS-1:0] slot_replay;         // waits to be launched again as owner
  logic [SLOTS-1:0] slot_failed;
  logic [SLOTS-1:0] slot_inherited;
  logic [SLOTS-1:0][15:0] slot_addr;     // last decoded unit, or the first failing unit once failed
  logic [SLOTS-1:0][23:0] slot_bins;
  logic [SLOTS-1:0] slot_end_known;
  bpos_t slot_end_pos [SLOTS];
  logic [SLOTS-1:0] slot_finished;
  logic [SLOTS-1:0] slot_line;

  logic [SLOT_BITS:0] table_count;
  logic [SLOT_BITS-1:0] head_slot;
  logic [SLOT_BITS-1:0] retire_slot;
  logic [SLOT_BITS-1:0] tail_slot;
  logic head_present;
  slice_desc_t head_desc;

  assign table_count = (SLOT_BITS+1)'(tail_seq - retire_seq);
  assign head_slot = head_seq[SLOT_BITS-1:0];
  assign retire_slot = retire_seq[SLOT_BITS-1:0];
  assign tail_slot = tail_seq[SLOT_BITS-1:0];
  assign head_present = head_seq != tail_seq;

  always_comb begin
    for (int i = 0; i < SLOTS; i++)
      slot_desc[i] = {8'd0, slot_body[i]};
    head_desc = slot_desc[head_slot];
  end

  // sequence number of a slot in the table
  function automatic logic [7:0] slot_seq(input logic [SLOT_BITS-1:0] slot, input logic [7:0] oldest);
    return oldest + 8'(SLOT_BITS'(slot - oldest[SLOT_BITS-1:0]));
  endfunction

  always_comb begin
    for (int i = 0; i < SLOTS; i++)
      slot_line[i] = slot_desc[i].standard & slot_desc[i].pic_num[0];
  end

  // SLOT ORDER
  // Every slot behind the launch head holds a launched slice, so the slices
  // older than the head need no age arithmetic.
  function automatic logic [SLOTS-1:0] slots_below(input logic [SLOT_BITS-1:0] slot);
    logic [SLOTS-1:0] below;
    for (int i = 0; i < SLOTS; i++)
      below[i] = SLOT_BITS'(i) < slot;
    return below;
  endfunction

  logic [SLOTS-1:0] older_than_head;
  logic [SLOTS-1:0] from_retire;

  assign older_than_head = slot_valid & slot_launched;
  assign from_retire = ~slots_below(retire_slot);

  // ENTRY POINTS
  // The row number is implied by the order. An entry's slice is at most
  // eight slices ahead of the launch head or seven behind it, so four bits of
  // its sequence number are enough.
  typedef struct packed {
    logic [3:0] seq;
    logic serial;
    bpos_t start;
  } entry_store_t;

  entry_store_t entries [ENTRIES];
  logic [ENTRY_BITS-1:0] entry_head;
  logic [ENTRY_BITS-1:0] entry_tail;
  logic [ENTRY_BITS:0] entry_count;
  logic entry_pop;
  logic entry_stale;
  entry_store_t entry_first;

  assign entry_ready = entry_count < (ENTRY_BITS+1)'(ENTRIES);
  assign entry_first = entries[entry_head];

  // entries of slices already past the launch head are dropped
  logic [3:0] entry_behind;

  assign entry_behind = head_seq[3:0] - entry_first.seq;
  assign entry_stale = (entry_count != '0) & (entry_behind != 4'd0) & ~entry_behind[3];

  // ENGINE STATE
  engine_state_t eng_state [NUM_ENGINES];
  logic [NUM_ENGINES-1:0][SLOT_BITS-1:0] eng_slot;
  logic [NUM_ENGINES-1:0][3:0] eng_row;          // row modulo 16
  logic [NUM_ENGINES-1:0][7:0] eng_x0;           // column of the job's first unit
  logic [NUM_ENGINES-1:0][7:0] eng_width;
  logic [NUM_ENGINES-1:0][1:0] eng_word_shift;   // log2 of units in a line word
  logic [NUM_ENGINES-1:0] eng_above;             // row above still runs on the previous engine
  logic [NUM_ENGINES-1:0] eng_hold;              // row above failed, limit frozen until the squash
  logic [NUM_ENGINES-1:0] eng_owner;
  logic [NUM_ENGINES-1:0] eng_line;
  logic [NUM_ENGINES-1:0] eng_pair_use;
  logic [NUM_ENGINES-1:0] eng_pair;
  logic [NUM_ENGINES-1:0][15:0] eng_keep_wpos;   // oldest word the job may still read
  logic [NUM_ENGINES-1:0] eng_free;
  logic [NUM_ENGINES-1:0] done_hold;             // done waiting to be applied
  done_t [NUM_ENGINES-1:0] done_held;
  logic [NUM_ENGINES-1:0][SLOT_BITS-1:0] done_slot;
  logic [NUM_ENGINES-1:0][3:0] done_row;
  logic apply_valid;                             // a picked done, applied in this cycle
  done_t apply_done;
  logic [SLOT_BITS-1:0] apply_slot;
  logic [3:0] apply_row;
  logic [NUM_ENGINES-1:0] eng_running;

  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      eng_free[e] = (eng_state[e] == ENGINE_FREE) & launch_ready[e] & ~launch_valid[e];
      eng_running[e] = eng_state[e] == ENGINE_RUNNING;
    end
  end

  // Rows of one slice in flight, held dones included, span fewer than eight
  // rows, so four bits of the row number order them.
  function automatic logic row_below(input logic [3:0] row, input logic [3:0] above);
    logic [3:0] distance;
    distance = row - above;
    return (distance != 4'd0) & ~distance[3];
  endfunction

  // A slice has jobs in flight while an engine runs it or holds its done.
  logic [SLOTS-1:0] slot_busy;

  always_comb begin
    slot_busy = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (eng_running[e])
        slot_busy[eng_slot[e]] = 1'b1;
      if (done_hold[e])
        slot_busy[done_slot[e]] = 1'b1;
    end
    if (apply_valid)
      slot_busy[apply_slot] = 1'b1;
    slot_finished = slot_valid & slot_launched & ~slot_replay & ~slot_busy;
  end

  // LINES AND CHECKPOINT PAIRS
  // A context chain (a wavefront slice or a slice with dependent segments)
  // owns one checkpoint pair, slots 2p and 2p+1, and its line, until a later
  // independent segment reaches the launch head and its jobs have ended.
  // Slot 2p holds the state after the second unit of a row, for the row
  // below, and slot 2p+1 the state at the end of a segment, for a dependent
  // segment that starts inside a row.
  logic chain_open;
  logic chain_failed;
  logic chain_pair;
  logic chain_line;
  logic row_saved;                 // slot 2p holds a row state
  logic [15:0] row_saved_next;     // first unit of the row that may load it
  logic segment_saved;             // slot 2p+1 holds a segment end state
  logic [1:0] line_busy;
  logic rows_phase;                // launch head is launching wavefront rows

  always_comb begin
    line_busy = '0;
    if (chain_open)
      line_busy[chain_line] = 1'b1;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (eng_running[e] && eng_owner[e])
        line_busy[eng_line[e]] = 1'b1;
    end
  end

  // older slices that may still need a line they do not hold
  logic [SLOTS-1:0] slot_at_risk;

  always_comb begin
    for (int i = 0; i < SLOTS; i++)
      slot_at_risk[i] = slot_valid[i] & ~slot_owner[i] & ~slot_inherited[i] & ~slot_finished[i];
  end

  function automatic logic line_grantable(
    input logic line,
    input logic [SLOTS-1:0] older,
    input logic [1:0] busy,
    input logic [SLOTS-1:0] at_risk,
    input logic [SLOTS-1:0] lines
  );
    logic [SLOTS-1:0] same_line;
    same_line = line ? lines : ~lines;
    return ~busy[line] & ~(|(at_risk & same_line & older));
  endfunction

  // HEAD GEOMETRY
  // Wavefront rows need the column and row of the slice's first unit.
  logic head_multi_row;
  logic head_divide;               // the job needs the column of its first unit
  logic head_chain;
  logic head_independent;
  logic [1:0] head_word_shift;
  logic head_divided;
  logic divide_busy;
  logic [4:0] divide_step;
  logic [7:0] divide_remainder;
  logic [15:0] divide_quotient;
  logic [15:0] head_row_addr;      // first unit of the next row
  logic [15:0] slice_row_next;     // first unit of the row below the head's first unit
  logic [7:0] head_next_row;
  logic [ENGINE_BITS-1:0] head_prev_engine;
  logic head_above_running;
  logic [7:0] head_above_x0;
  bpos_t rows_start_pos;           // start of the last row launched

  // HEAD COPY
  // The head's fields are copied into registers every cycle, to keep the
  // slot multiplexer off the control paths. The copy lags a new head by a
  // cycle, and head_known marks it current.
  typedef struct packed {
    logic multi_row;
    logic independent;
    logic divide;
    logic chain;
    logic wpp;                     // HEVC wavefront slice
    logic serial_rows;             // every row starts where the row above ends
    logic standard;
    logic dependent_enabled;
    logic [1:0] word_shift;        // log2 of units in a line word
    logic [7:0] num_entry_points;
    logic [15:0] first_addr;
    logic [7:0] pic_width;
    bpos_t data_start;
  } head_info_t;

  head_info_t head_info;
  head_info_t head_info_next;
  logic head_known;
  logic head_advance;

  always_comb begin
    head_info_next.standard = head_desc.standard;
    head_info_next.wpp = head_desc.standard & head_desc.wpp;
    head_info_next.multi_row = head_desc.standard & head_desc.wpp & (head_desc.num_entry_points != 8'd0);
    head_info_next.serial_rows = head_info_next.multi_row & head_desc.spare[0];
    head_info_next.independent = ~(head_desc.standard & head_desc.dependent);
    head_info_next.divide = head_desc.standard & head_desc.wpp & (head_info_next.multi_row | head_desc.dependent_enabled);
    head_info_next.chain = head_desc.standard & (head_info_next.multi_row | head_desc.dependent_enabled);
    head_info_next.dependent_enabled = head_desc.dependent_enabled;
    head_info_next.word_shift = (head_desc.ctb_log2 >= 3'd6) ? 2'd0 : (head_desc.ctb_log2 == 3'd5) ? 2'd1 : 2'd2;
    head_info_next.num_entry_points = head_desc.num_entry_points;
    head_info_next.first_addr = head_desc.first_addr;
    head_info_next.pic_width = head_desc.pic_width;
    head_info_next.data_start = head_desc.data_start;
  end

  assign head_multi_row = head_info.multi_row;
  assign head_independent = head_info.independent;
  assign head_divide = head_info.divide;
  assign head_chain = head_info.chain;
  assign head_word_shift = head_info.word_shift;

  // LAUNCH CHOICE
  logic [NUM_ENGINES-1:0] engine_pick;
  logic engine_found;

  always_comb begin
    engine_pick = '0;
    engine_found = 1'b0;
    for (int e = NUM_ENGINES - 1; e >= 0; e--) begin
      if (eng_free[e]) begin
        engine_pick = '0;
        engine_pick[e] = 1'b1;
        engine_found = 1'b1;
      end
    end
  end

  // oldest slice waiting for replay
  logic replay_found;
  logic [SLOT_BITS-1:0] replay_slot;

  always_comb begin
    logic [SLOTS-1:0] waiting;
    logic [SLOTS-1:0] search;
    waiting = slot_valid & slot_replay;
    search = ((waiting & from_retire) != '0) ? (waiting & from_retire) : waiting;
    replay_found = waiting != '0;
    replay_slot = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (search[i])
        replay_slot = SLOT_BITS'(i);
    end
  end

  // slices older than the replay candidate, counted from the oldest slot
  logic [SLOTS-1:0] older_than_replay;

  assign older_than_replay = (retire_slot <= replay_slot) ? (from_retire & slots_below(replay_slot)) : (from_retire | slots_below(replay_slot));

  logic [1:0] line_busy_jobs;
  logic [1:0] pair_busy_jobs;
  logic replay_grant;
  logic head_grant;
  logic free_pair;
  logic launch_blocked;
  logic chain_jobs_running;

  // The head's own test ignores an open chain, which closes as soon as an
  // independent segment reaches the head.
  always_comb begin
    line_busy_jobs = '0;
    pair_busy_jobs = '0;
    chain_jobs_running = 1'b0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (eng_running[e] && eng_owner[e])
        line_busy_jobs[eng_line[e]] = 1'b1;
      if (eng_running[e] && eng_pair_use[e])
        pair_busy_jobs[eng_pair[e]] = 1'b1;
      if (eng_running[e] && eng_pair_use[e] && eng_pair[e] == chain_pair)
        chain_jobs_running = 1'b1;
    end
    free_pair = pair_busy_jobs[0];
  end

  // Nothing is launched while the tracker holds back retires, which bounds
  // the lane records that can arrive while damage records wait.
  logic retire_blocked;

  assign launch_blocked = (|launch_valid) | quiesce_req | retire_blocked;
  assign replay_grant = line_grantable(slot_line[replay_slot], older_than_replay, line_busy, slot_at_risk, slot_line);
  assign head_grant = line_grantable(slot_line[head_slot], older_than_head, line_busy_jobs, slot_at_risk, slot_line) & ~chain_open;

  // progress of the row above the next wavefront row
  logic [15:0] above_need;
  logic above_ready;
  logic [ENGINE_BITS-1:0] row_engine;

  always_comb begin
    above_need = (head_above_x0 >= 8'd2) ? 16'd0 : 16'(8'd2 - head_above_x0);
    above_ready = ~head_above_running | (progress[head_prev_engine] >= above_need);
    row_engine = next_engine(head_prev_engine);
  end

  // START OF THE NEXT ROW
  // A serial row starts at the end of the row above, so it waits for that row's done. Rows of
  // a slice whose header filled the removed-byte log come without entries. A row whose entry
  // lies at or past the NAL end fails at its first bit, so it too waits for the row above to
  // end cleanly, and sends no record below a row that fails later.
  logic row_entry_here;
  logic row_serial;
  logic row_past_end;
  logic row_past_end_q;            // the entry at the head of the queue lies at or past the NAL end
  logic past_end_checked_q;        // row_past_end_q belongs to that entry
  logic row_start_known;
  logic above_done;                // the row above ended cleanly in the last cycle
  logic [19:0] above_bytes;        // decode count of the row above, a cycle late
  logic above_end_valid;
  bpos_t above_end_pos;
  bpos_t row_start_next;           // start of the next row, a cycle late

  // Positions are compared by their distance from the slice data start, which lies before
  // both. A NAL end before an entry is seen before that entry arrives. The comparison is
  // registered to keep it off the plan, and an entry not yet compared counts as past the end.
  bpos_t head_nal_end;
  logic [19:0] nal_distance;
  logic [19:0] entry_distance;

  assign head_nal_end = slot_end_pos[head_slot];
  assign nal_distance = head_nal_end - head_info.data_start;
  assign entry_distance = entry_first.start - head_info.data_start;

  // an entry of the head's own slice is never stale
  assign row_entry_here = entry_count != '0 && entry_first.seq == head_seq[3:0];
  assign row_serial = head_info.serial_rows | (row_entry_here & entry_first.serial);
  assign row_past_end = row_entry_here & ~entry_first.serial & (row_past_end_q | ~past_end_checked_q);
  assign row_start_known = (head_info.serial_rows | row_entry_here) & ((~row_serial & ~row_past_end) | above_end_valid);

  // END OF THE ROW ABOVE
  // A row's data ends at the entry point of the row below, or at the NAL end where that comes
  // first. The entry often arrives after the row has started, so it is sent to the engine of
  // the last row launched, which waits for it at its substream end.
  logic [NUM_ENGINES-1:0] eng_row_end_pending;
  logic row_end_send;

  assign row_end_send = rows_phase & row_entry_here & eng_running[head_prev_engine]
                        & eng_row_end_pending[head_prev_engine] & ~launch_valid[head_prev_engine];

  // With no entry queued, the parser's entry in hand is the one that ends the last row
  // launched. While it waits for the scanner, that row may read close behind the scanner.
  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++)
      row_end_near[e] = entry_wait & rows_phase & (head_prev_engine == ENGINE_BITS'(e))
                        & (entry_count == '0) & eng_row_end_pending[e];
  end

  // a failing row stops the launch of further rows before its done is applied
  logic head_error_held;

  always_comb begin
    head_error_held = 1'b0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (done_hold[e] && done_held[e].status == DONE_ERROR && done_slot[e] == head_slot)
        head_error_held = 1'b1;
    end
    if (apply_valid && apply_done.status == DONE_ERROR && apply_slot == head_slot)
      head_error_held = 1'b1;
  end

  // PLAN FOR THE NEXT CYCLE
  typedef enum logic [2:0] {
    ACTION_NONE,
    ACTION_REPLAY,
    ACTION_SLICE,
    ACTION_ROW,
    ACTION_INHERIT,
    ACTION_END_ROWS
  } action_t;

  action_t plan;
  logic plan_owner;
  logic [NUM_ENGINES-1:0] plan_engine;

  always_comb begin
    plan = ACTION_NONE;
    plan_owner = 1'b0;
    plan_engine = engine_pick;
    if (replay_found && replay_grant && engine_found) begin
      plan = ACTION_REPLAY;
      plan_owner = 1'b1;
    end else if (head_known && rows_phase) begin
      if (slot_failed[head_slot] || head_error_held) begin
        plan = ACTION_END_ROWS;
      end else if (eng_free[row_engine] && above_ready && row_start_known && !eng_row_end_pending[head_prev_engine]) begin
        plan = ACTION_ROW;
        plan_owner = 1'b1;
        plan_engine = '0;
        plan_engine[row_engine] = 1'b1;
      end
    end else if (head_known && !head_independent) begin
      // a dependent segment follows its predecessor once that has ended
      if (!chain_open || chain_failed) begin
        plan = ACTION_INHERIT;
      end else if (!chain_jobs_running && !(|done_hold) && !apply_valid && engine_found && (!head_divide || head_divided)) begin
        plan = ACTION_SLICE;
        plan_owner = 1'b1;
      end
    end else if (head_known && head_chain) begin
      if (engine_found && head_grant && !(&pair_busy_jobs) && (!head_divide || head_divided)) begin
        plan = ACTION_SLICE;
        plan_owner = 1'b1;
      end
    end else if (head_known && engine_found && !chain_open) begin
      plan = ACTION_SLICE;
      plan_owner = head_grant;
    end
  end

  // ACTION OF THIS CYCLE
  // The plan is carried out one cycle later, so the choice of slice, engine
  // and line does not share a cycle with the launch. A plan made in a cycle
  // with an action, a done, a squash or a waiting launch is dropped, because
  // its state was changing (an engine that has not yet taken its job still
  // shows the progress of its last one). Anything else that changes in that
  // cycle only frees engines, lines and pairs, or adds younger slices.
  action_t proposal;
  logic proposal_owner;
  logic [NUM_ENGINES-1:0] proposal_engine;
  logic [7:0] proposal_seq;
  logic plan_stale;

  action_t action;
  logic action_owner;
  logic [NUM_ENGINES-1:0] action_engine;

  assign action = (launch_blocked || plan_stale) ? ACTION_NONE : proposal;
  assign action_owner = proposal_owner;
  assign action_engine = proposal_engine;

  // JOB OF THIS ACTION
  // The job is built from the registered plan, not from the action, because
  // it only matters when the plan is carried out.
  logic [SLOT_BITS-1:0] job_slot;
  slice_desc_t job_desc;
  launch_t job;
  logic [7:0] job_x0;
  logic job_wpp;
  logic job_saves_row;
  logic job_saves_segment;
  logic job_pair;
  logic job_loads_row;
  logic job_loads_segment;

  always_comb begin
    job_slot = proposal_seq[SLOT_BITS-1:0];
    job_desc = slot_desc[job_slot];
    job_desc.seq = proposal_seq;
    job_pair = (proposal == ACTION_SLICE && head_independent) ? free_pair : chain_pair;
    job_x0 = (proposal == ACTION_ROW) ? 8'd0 : (head_divide ? divide_remainder : 8'd0);
    job_wpp = head_info.wpp;

    // a row saves the state after its second unit for the row below
    job_saves_row = 1'b0;
    if (proposal == ACTION_ROW)
      job_saves_row = (head_info.pic_width >= 8'd2) & ((head_next_row < head_info.num_entry_points) | head_info.dependent_enabled);
    else if (proposal == ACTION_SLICE && job_wpp)
      job_saves_row = (job_x0 <= 8'd1) & (head_info.pic_width >= 8'd2) & (head_multi_row | head_info.dependent_enabled);

    // the job that ends a segment saves its state for a dependent segment
    job_saves_segment = 1'b0;
    if (proposal == ACTION_ROW)
      job_saves_segment = head_info.dependent_enabled & (head_next_row >= head_info.num_entry_points);
    else if (proposal == ACTION_SLICE && head_info.standard)
      job_saves_segment = head_info.dependent_enabled & ~head_multi_row;

    // A row start takes the row state when the unit above and to the right
    // lies in the slice, and a dependent segment inside a row the segment state.
    job_loads_row = 1'b0;
    job_loads_segment = 1'b0;
    if (proposal == ACTION_ROW) begin
      job_loads_row = row_saved & (row_saved_next == head_row_addr);
    end else if (proposal == ACTION_SLICE && !head_independent) begin
      if (job_wpp && job_x0 == 8'd0)
        job_loads_row = row_saved & (row_saved_next == head_info.first_addr);
      else
        job_loads_segment = segment_saved;
    end

    job = '0;
    job.desc = job_desc;
    job.start = job_desc.data_start;
    job.start_addr = job_desc.first_addr;
    job.row = 8'd0;
    job.line_owner = action_owner;
    job.line_id = slot_line[job_slot];
    job.end_known = slot_end_known[job_slot];
    job.end_pos = slot_end_pos[job_slot];
    job.row_end_pending = head_multi_row & ~row_serial
                          & ((proposal == ACTION_SLICE) | ((proposal == ACTION_ROW) & (head_next_row < head_info.num_entry_points)));
    job.ckpt_save = job_saves_row;
    job.ckpt_save_segment = job_saves_segment;
    job.ckpt_save_slot = {job_pair, 1'b0};
    job.ctx_from_ckpt = job_loads_row | job_loads_segment;
    job.ckpt_load_slot = {chain_pair, job_loads_segment};
    if (proposal == ACTION_ROW) begin
      job.start = row_start_next;
      job.start_addr = head_row_addr;
      job.row = head_next_row;
    end
  end

  // DONE EVENTS
  // A done frees its engine at once. Its effect on the slice is held per
  // engine, one held done a cycle is picked, and the pick is applied in the
  // next cycle, which needs one adder for the bin count. A picked done still
  // counts as a job of its slice until it is applied.
  logic [NUM_ENGINES-1:0] done_take;
  logic [NUM_ENGINES-1:0] done_accept;
  logic [NUM_ENGINES-1:0] done_replay;
  logic pick_valid;
  logic [ENGINE_BITS-1:0] pick_engine;

  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      done_accept[e] = done_valid[e] & eng_running[e];
      done_replay[e] = done_accept[e] & ((done[e].status == DONE_NEEDS_LINE) | (done[e].status == DONE_SQUASHED));
      done_take[e] = done_accept[e] & ~done_replay[e];
    end
    pick_valid = 1'b0;
    pick_engine = '0;
    for (int e = NUM_ENGINES - 1; e >= 0; e--) begin
      if (done_hold[e]) begin
        pick_valid = 1'b1;
        pick_engine = ENGINE_BITS'(e);
      end
    end
  end

  // A done from an older chain must not mark the chain that just opened.
  logic chain_opening;
  logic [7:0] apply_distance;
  logic apply_in_chain;

  assign chain_opening = (action == ACTION_SLICE) & head_independent & head_chain;
  assign apply_distance = slot_seq(apply_slot, retire_seq) - chain_seq;
  assign apply_in_chain = slot_desc[apply_slot].standard & ~chain_opening & (apply_distance < 8'(SLOTS));

  // Rows below a failing row are squashed as soon as its done arrives, so
  // that no later failure in raster order can send a record. A row launched
  // in that cycle starts frozen and is squashed when the done is applied.
  logic [NUM_ENGINES-1:0] error_below;
  logic [NUM_ENGINES-1:0] squash_rows;
  logic [NUM_ENGINES-1:0] squash_full;
  logic buffer_full;

  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      error_below[e] = apply_valid & (apply_done.status == DONE_ERROR) & (eng_slot[e] == apply_slot) & row_below(eng_row[e], apply_row);
      for (int f = 0; f < NUM_ENGINES; f++) begin
        if (f != e && done_accept[f] && done[f].status == DONE_ERROR && eng_slot[f] == eng_slot[e] && row_below(eng_row[e], eng_row[f]))
          error_below[e] = 1'b1;
      end
      squash_rows[e] = error_below[e] & eng_running[e] & ~done_valid[e];
      // The oldest slice is squashed and replayed as owner when it holds the
      // buffer full without owning its line, so its first row can never hang.
      squash_full[e] = buffer_full & slot_valid[retire_slot] & ~slot_owner[retire_slot] & eng_running[e] & ~done_valid[e] & (eng_slot[e] == retire_slot) & ~squash_rows[e];
    end
  end

  // CTU LIMITS
  // A limit is below the row width, so eight bits and a free flag hold it.
  logic [NUM_ENGINES-1:0][7:0] limit_value;
  logic [NUM_ENGINES-1:0] limit_free;
  logic [NUM_ENGINES-1:0][7:0] limit_value_next;
  logic [NUM_ENGINES-1:0] limit_free_next;

  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      logic [15:0] above_progress;
      logic [9:0] finished_columns;
      logic [9:0] whole_words;
      above_progress = progress[previous_engine(e)];
      finished_columns = 10'(eng_x0[previous_engine(e)]) + 10'(above_progress[8:0]);
      whole_words = finished_columns & ~((10'd1 << eng_word_shift[e]) - 10'd1);
      limit_value_next[e] = 8'hFF;
      limit_free_next[e] = 1'b1;
      if (eng_hold[e]) begin
        limit_value_next[e] = limit_value[e];
        limit_free_next[e] = limit_free[e];
      end else if (eng_running[e] && eng_above[e] && above_progress[15:9] == '0 && finished_columns < 10'(eng_width[e])) begin
        limit_free_next[e] = 1'b0;
        if (finished_columns == 10'd0)
          limit_value_next[e] = 8'd0;
        else if (whole_words < finished_columns - 10'd1)
          limit_value_next[e] = 8'(whole_words);
        else
          limit_value_next[e] = 8'(finished_columns - 10'd1);
      end
    end
  end

  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++)
      ctu_limit[e] = {{8{limit_free[e]}}, limit_value[e]};
  end

  // NAL ENDS
  // The last end is kept, because a short NAL can end before its descriptor
  // is offered, and no other NAL can end before that. While the descriptor
  // waits for a slot, the parser moves on and any number of later NAL units
  // can end, so the end of the offered NAL is caught in its own register.
  nal_end_t recent_end;
  logic recent_end_valid;
  logic offered_end_known;
  bpos_t offered_end_pos;
  logic offered_known;
  bpos_t offered_pos;

  // The first end seen is kept, because the 8-bit index can come round again
  // while a descriptor waits.
  always_comb begin
    offered_known = offered_end_known;
    offered_pos = offered_end_pos;
    if (!offered_end_known && nal_end_valid && nal_end.index == slice_desc.nal_index) begin
      offered_known = 1'b1;
      offered_pos = nal_end.end_pos;
    end else if (!offered_end_known && recent_end_valid && recent_end.index == slice_desc.nal_index) begin
      offered_known = 1'b1;
      offered_pos = recent_end.end_pos;
    end
  end

  // Ends arrive in stream order, so while a descriptor is offered the end of
  // another NAL unit means that the offered NAL has already ended.
  offered_end_kept: assert property (@(posedge clk) disable iff (rst)
    slice_valid && nal_end_valid && nal_end.index != slice_desc.nal_index |-> offered_known);

  // RELEASE POSITION
  // Positions are compared by their distance behind the write position, so
  // the wrap of the 16-bit word counter does no harm. A kept word is never
  // behind the release position, which the buffer holds at most 512 words
  // behind the write position, so ten bits carry every distance.
  localparam int KEEPS = NUM_ENGINES + 3;
  localparam int PAIRS = (KEEPS + 1) / 2;
  localparam int DISTANCE_BITS = 10;
  // The head keep goes last, so that with an odd count it has no partner in
  // the first level of the tree, which takes a compare off its long path.
  localparam int PARSE_KEEP = NUM_ENGINES + 1;
  localparam int HEAD_KEEP = NUM_ENGINES + 2;
  logic [KEEPS-1:0] keep_valid;
  logic [KEEPS-1:0][15:0] keep_wpos;
  logic [2*PAIRS-1:0][DISTANCE_BITS-1:0] keep_distance;    // zero for an unused keep
  logic [PAIRS-1:0][DISTANCE_BITS-1:0] pair_distance;
  logic [15:0] distance_reference;
  logic [15:0] parse_seen;
  logic [15:0] serial_keep_wpos;      // oldest word a serial row below can start in

  // The head keep comes from the head copy, which lags the head by a cycle.
  // In that cycle a head that has just moved on keeps the position held for
  // the head before it, which is older, and a slice that has just arrived in
  // an empty table is kept at its own start, registered on arrival.
  logic head_moved;
  logic [15:0] head_keep_held;
  logic [15:0] arrival_wpos;

  // The replay keep is registered to keep the replay search off the release
  // path. An engine whose job ends with a replay request keeps its own keep
  // for that cycle, so the slice's start is never left uncovered.
  logic replay_keep_valid;
  logic [15:0] replay_keep_wpos;
  logic [NUM_ENGINES-1:0] eng_keep_linger;
  logic [1:0] release_settle;

  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      keep_valid[e] = (eng_state[e] != ENGINE_FREE) | eng_keep_linger[e];
      keep_wpos[e] = eng_keep_wpos[e];
    end
    keep_valid[NUM_ENGINES] = replay_keep_valid;
    keep_wpos[NUM_ENGINES] = replay_keep_wpos;
    keep_valid[HEAD_KEEP] = head_present;
    if (head_known)
      keep_wpos[HEAD_KEEP] = head_info.data_start[19:4];
    else if (head_moved)
      keep_wpos[HEAD_KEEP] = head_keep_held;
    else
      keep_wpos[HEAD_KEEP] = arrival_wpos;
    if (rows_phase) begin
      if (row_serial)
        keep_wpos[HEAD_KEEP] = serial_keep_wpos;
      else if (row_entry_here)
        keep_wpos[HEAD_KEEP] = entry_first.start[19:4];
      else
        keep_wpos[HEAD_KEEP] = rows_start_pos[19:4];
    end
    keep_valid[PARSE_KEEP] = 1'b1;
    keep_wpos[PARSE_KEEP] = parse_wpos;
  end

  // distance behind the write position, negative when the keep is ahead of it
  logic [KEEPS-1:0][15:0] keep_span;
  logic [KEEPS-1:0] keep_ahead;

  logic [KEEPS-1:0] keep_too_far;

  always_comb begin
    for (int k = 0; k < KEEPS; k++) begin
      keep_span[k] = bs_wr_wpos - keep_wpos[k];
      keep_ahead[k] = keep_span[k][15];
      keep_too_far[k] = keep_span[k][14:DISTANCE_BITS] != '0;
    end
  end

  function automatic logic [DISTANCE_BITS-1:0] larger(input logic [DISTANCE_BITS-1:0] a, input logic [DISTANCE_BITS-1:0] b);
    return (b > a) ? b : a;
  endfunction

  // largest distance, one level of the tree before the register and two after
  logic [PAIRS-1:0][DISTANCE_BITS-1:0] pair_next;
  logic [3:0][DISTANCE_BITS-1:0] pair_padded;
  logic [DISTANCE_BITS-1:0] oldest_distance;

  // A keep past the write position holds nothing. The parser's position can
  // be a word ahead, because a NAL is announced before its start word is
  // written, and a negative distance would move the release past the write
  // position and stop the stream for good.
  always_comb begin
    keep_distance = '0;
    for (int k = 0; k < KEEPS; k++)
      keep_distance[k] = (keep_valid[k] && !keep_ahead[k]) ? keep_span[k][DISTANCE_BITS-1:0] : '0;
    for (int p = 0; p < PAIRS; p++)
      pair_next[p] = larger(keep_distance[2*p], keep_distance[2*p+1]);
    pair_padded = '0;
    for (int p = 0; p < PAIRS; p++)
      pair_padded[p] = pair_distance[p];
    oldest_distance = larger(larger(pair_padded[0], pair_padded[1]), larger(pair_padded[2], pair_padded[3]));
  end

  // MAIN STATE
  logic [NUM_ENGINES-1:0] launch_engine_now;
  logic [NUM_ENGINES-1:0] row_launch_now;
  logic [NUM_ENGINES-1:0] ctu_limit_clear;

  // A row launched in the cycle its row above ends badly starts frozen at zero. Any other
  // launch on the next engine in that cycle has no running row above and stays free.
  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++)
      ctu_limit_clear[next_engine(ENGINE_BITS'(e))] = row_launch_now[next_engine(ENGINE_BITS'(e))] & ((done_accept[e] & (done[e].status != DONE_OK)) | squash_rows[e] | squash_full[e]);
  end

  // The oldest slice leaves once all its jobs have ended. A finished slice
  // has no held or picked done, and an inherited one never had a job.
  logic retire_now;
  logic [SLOT_BITS:0] table_count_next;

  assign retire_now = (!retire_valid || retire_ready) && retire_seq != head_seq && (slot_finished[retire_slot] || slot_inherited[retire_slot]);
  assign table_count_next = table_count + (SLOT_BITS+1)'(slice_valid & slice_ready) - (SLOT_BITS+1)'(retire_now);

  assign launch_engine_now = (action == ACTION_SLICE || action == ACTION_REPLAY || action == ACTION_ROW) ? action_engine : '0;
  assign row_launch_now = (action == ACTION_ROW && head_above_running) ? action_engine : '0;

  always_comb begin
    case (action)
      ACTION_SLICE: head_advance = ~head_multi_row;
      ACTION_ROW: head_advance = head_next_row >= head_info.num_entry_points;
      ACTION_END_ROWS: head_advance = 1'b1;
      ACTION_INHERIT: head_advance = 1'b1;
      default: head_advance = 1'b0;
    endcase
  end
  assign entry_pop = entry_stale | ((action == ACTION_ROW) & ~head_info.serial_rows);

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_seq <= '0;
      head_seq <= '0;
      tail_seq <= '0;
      slot_valid <= '0;
      slot_launched <= '0;
      slot_owner <= '0;
      slot_replay <= '0;
      slot_failed <= '0;
      slot_inherited <= '0;
      slot_addr <= '0;
      slot_bins <= '0;
      slot_end_known <= '0;
      for (int i = 0; i < SLOTS; i++) begin
        slot_body[i] <= '0;
        slot_end_pos[i] <= '0;
      end
      entry_head <= '0;
      entry_tail <= '0;
      entry_count <= '0;
      for (int k = 0; k < ENTRIES; k++)
        entries[k] <= '0;
      for (int e = 0; e < NUM_ENGINES; e++)
        eng_state[e] <= ENGINE_FREE;
      eng_slot <= '0;
      eng_row <= '0;
      eng_x0 <= '0;
      eng_width <= '0;
      eng_word_shift <= '0;
      eng_above <= '0;
      eng_hold <= '0;
      eng_owner <= '0;
      eng_line <= '0;
      eng_pair_use <= '0;
      eng_pair <= '0;
      eng_keep_wpos <= '0;
      chain_open <= 1'b0;
      chain_failed <= 1'b0;
      chain_seq <= '0;
      chain_pair <= 1'b0;
      chain_line <= 1'b0;
      row_saved <= 1'b0;
      row_saved_next <= '0;
      segment_saved <= 1'b0;
      rows_phase <= 1'b0;
      head_divided <= 1'b0;
      divide_busy <= 1'b0;
      divide_step <= '0;
      divide_remainder <= '0;
      divide_quotient <= '0;
      head_row_addr <= '0;
      slice_row_next <= '0;
      head_next_row <= '0;
      head_prev_engine <= '0;
      head_above_running <= 1'b0;
      head_above_x0 <= '0;
      rows_start_pos <= '0;
      above_done <= 1'b0;
      above_bytes <= '0;
      above_end_valid <= 1'b0;
      above_end_pos <= '0;
      row_start_next <= '0;
      eng_row_end_pending <= '0;
      row_end_valid <= '0;
      row_end <= '0;
      row_past_end_q <= 1'b0;
      past_end_checked_q <= 1'b0;
      serial_keep_wpos <= '0;
      slice_ready <= 1'b0;
      head_info <= '0;
      head_known <= 1'b0;
      proposal <= ACTION_NONE;
      proposal_owner <= 1'b0;
      proposal_engine <= '0;
      proposal_seq <= '0;
      plan_stale <= 1'b0;
      launch_valid <= '0;
      launch <= '0;
      squash <= '0;
      limit_value <= '1;
      limit_free <= '1;
      done_hold <= '0;
      apply_valid <= 1'b0;
      apply_done <= '0;
      apply_slot <= '0;
      apply_row <= '0;
      done_held <= '0;
      done_slot <= '0;
      done_row <= '0;
      retire_valid <= 1'b0;
      retire <= '0;
      recent_end <= '0;
      recent_end_valid <= 1'b0;
      offered_end_known <= 1'b0;
      offered_end_pos <= '0;
      head_moved <= 1'b0;
      head_keep_held <= '0;
      arrival_wpos <= '0;
      replay_keep_valid <= 1'b0;
      replay_keep_wpos <= '0;
      eng_keep_linger <= '0;
      pair_distance <= '0;
      distance_reference <= '0;
      bs_release_wpos <= '0;
      buffer_full <= 1'b0;
      parse_seen <= '0;
      release_settle <= '0;
      quiesce_ack <= 1'b0;
      retire_blocked <= 1'b0;
    end else begin
      // ACCEPT SLICES
      // The parser numbers slices without gaps, so a new slice always takes
      // the tail slot.
      if (slice_valid && slice_ready) begin
        slot_valid[tail_slot] <= 1'b1;
        slot_body[tail_slot] <= slice_desc[BODY_BITS-1:0];
        slot_launched[tail_slot] <= 1'b0;
        slot_owner[tail_slot] <= 1'b0;
        slot_replay[tail_slot] <= 1'b0;
        slot_failed[tail_slot] <= 1'b0;
        slot_inherited[tail_slot] <= 1'b0;
        slot_addr[tail_slot] <= '0;
        slot_bins[tail_slot] <= '0;
        slot_end_known[tail_slot] <= offered_known;
        slot_end_pos[tail_slot] <= offered_pos;
        tail_seq <= tail_seq + 8'd1;
      end
      slice_ready <= table_count_next < (SLOT_BITS+1)'(SLOTS);

      // offered descriptor's end
      offered_end_known <= slice_valid & ~slice_ready & offered_known;
      offered_end_pos <= offered_pos;

      if (nal_end_valid) begin
        recent_end <= nal_end;
        recent_end_valid <= 1'b1;
        for (int i = 0; i < SLOTS; i++) begin
          if (slot_valid[i] && !slot_end_known[i] && slot_desc[i].nal_index == nal_end.index) begin
            slot_end_known[i] <= 1'b1;
            slot_end_pos[i] <= nal_end.end_pos;
          end
        end
      end

      // ENTRY QUEUE
      if (entry_valid && entry_ready) begin
        entries[entry_tail].seq <= entry.seq[3:0];
        entries[entry_tail].serial <= entry.serial;
        entries[entry_tail].start <= entry.start;
        entry_tail <= entry_tail + 1'b1;
      end
      if (entry_pop)
        entry_head <= entry_head + 1'b1;
      entry_count <= entry_count + (ENTRY_BITS+1)'(entry_valid && entry_ready) - (ENTRY_BITS+1)'(entry_pop);

      // HEAD DIVISION
      // The first cycle loads the divider, because the head can advance
      // straight from one divided slice to the next.
      if (head_known && head_divide && !head_divided && !rows_phase) begin
        if (!divide_busy) begin
          divide_busy <= 1'b1;
          divide_step <= '0;
          divide_remainder <= '0;
          divide_quotient <= head_info.first_addr;
        end else if (divide_step == 5'd16) begin
          head_divided <= 1'b1;
          divide_busy <= 1'b0;
        end else begin
          if ({divide_remainder, divide_quotient[15]} >= 9'(head_info.pic_width)) begin
            divide_remainder <= 8'({divide_remainder, divide_quotient[15]} - 9'(head_info.pic_width));
            divide_quotient <= {divide_quotient[14:0], 1'b1};
          end else begin
            divide_remainder <= {divide_remainder[6:0], divide_quotient[15]};
            divide_quotient <= {divide_quotient[14:0], 1'b0};
          end
          divide_step <= divide_step + 5'd1;
        end
      end else if (!head_divided) begin
        divide_busy <= 1'b0;
      end

      // CHAIN CLOSE
      if (head_known && head_independent && !rows_phase)
        chain_open <= 1'b0;

      // HEAD COPY
      // The row below the head's first unit is computed a cycle ahead, from
      // the copy and the remainder, which the plan has found settled.
      head_info <= head_info_next;
      head_known <= head_present & ~head_advance;
      slice_row_next <= head_info.first_addr - 16'(head_divide ? divide_remainder : 8'd0) + 16'(head_info.pic_width);

      // PLAN
      proposal <= plan;
      proposal_owner <= plan_owner;
      proposal_engine <= plan_engine;
      proposal_seq <= (plan == ACTION_REPLAY) ? slot_seq(replay_slot, retire_seq) : head_seq;
      plan_stale <= (action != ACTION_NONE) | (|launch_valid) | (|done_accept) | (|squash_rows) | (|squash_full);

      // LAUNCH
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (launch_valid[e] && launch_ready[e])
          launch_valid[e] <= 1'b0;
      end
      // The job is loaded whenever no launch waits, so the launch decision
      // does not drive the enables of the whole job register.
      if (launch_valid == '0)
        launch <= job;
      // An engine hears NAL ends only from the cycle it takes the launch, so an end that
      // meets the job on its way into the launch register, or while it waits there, is written into it.
      if (nal_end_valid && nal_end.index == (launch_valid == '0 ? job_desc.nal_index : launch.desc.nal_index)) begin
        launch.end_known <= 1'b1;
        launch.end_pos <= nal_end.end_pos;
      end
      if (launch_engine_now != '0) begin
        launch_valid <= launch_engine_now;
        for (int e = 0; e < NUM_ENGINES; e++) begin
          if (launch_engine_now[e]) begin
            eng_state[e] <= ENGINE_RUNNING;
            eng_slot[e] <= job_slot;
            eng_row[e] <= job.row[3:0];
            eng_x0[e] <= job_x0;
            eng_width[e] <= job_desc.pic_width;
            eng_word_shift[e] <= head_word_shift;
            eng_above[e] <= (action == ACTION_ROW) & head_above_running;
            eng_hold[e] <= 1'b0;
            eng_owner[e] <= action_owner;
            eng_line[e] <= slot_line[job_slot];
            eng_pair_use[e] <= (action != ACTION_REPLAY) & head_chain_job(action, head_independent, head_chain);
            eng_pair[e] <= job_pair;
            eng_keep_wpos[e] <= job.start[19:4];
          end
        end
        if (job_saves_row) begin
          row_saved <= 1'b1;
          row_saved_next <= (proposal == ACTION_ROW) ? head_row_addr + 16'(head_info.pic_width) : slice_row_next;
        end else if (action == ACTION_SLICE && head_independent) begin
          row_saved <= 1'b0;
        end
        if (job_saves_segment)
          segment_saved <= 1'b1;
        else if (action == ACTION_SLICE && head_independent)
          segment_saved <= 1'b0;
      end

      case (action)
        ACTION_REPLAY: begin
          slot_replay[job_slot] <= 1'b0;
          slot_owner[job_slot] <= 1'b1;
          slot_failed[job_slot] <= 1'b0;
          slot_addr[job_slot] <= '0;
          slot_bins[job_slot] <= '0;
        end

        ACTION_SLICE: begin
          slot_owner[head_slot] <= action_owner;
          if (head_independent && head_chain) begin
            chain_open <= 1'b1;
            chain_failed <= 1'b0;
            chain_seq <= head_seq;
            chain_pair <= free_pair;
            chain_line <= slot_line[head_slot];
          end
          if (head_multi_row) begin
            rows_phase <= 1'b1;
            head_next_row <= 8'd1;
            for (int e = 0; e < NUM_ENGINES; e++) begin
              if (action_engine[e])
                head_prev_engine <= ENGINE_BITS'(e);
            end
            head_above_running <= 1'b1;
            head_above_x0 <= divide_remainder;
            head_row_addr <= slice_row_next;
            rows_start_pos <= job.start;
          end else begin
            slot_launched[head_slot] <= 1'b1;
            head_seq <= head_seq + 8'd1;
            head_divided <= 1'b0;
          end
        end

        ACTION_ROW: begin
          head_next_row <= head_next_row + 8'd1;
          head_prev_engine <= row_engine;
          head_above_running <= 1'b1;
          head_above_x0 <= '0;
          head_row_addr <= head_row_addr + 16'(head_info.pic_width);
          rows_start_pos <= job.start;
          if (head_next_row >= head_info.num_entry_points) begin
            rows_phase <= 1'b0;
            slot_launched[head_slot] <= 1'b1;
            head_seq <= head_seq + 8'd1;
            head_divided <= 1'b0;
          end
        end

        ACTION_END_ROWS: begin
          rows_phase <= 1'b0;
          slot_launched[head_slot] <= 1'b1;
          head_seq <= head_seq + 8'd1;
          head_divided <= 1'b0;
        end

        ACTION_INHERIT: begin
          divide_busy <= 1'b0;
          slot_inherited[head_slot] <= 1'b1;
          slot_launched[head_slot] <= 1'b1;
          head_seq <= head_seq + 8'd1;
          head_divided <= 1'b0;
        end

        default: begin
        end
      endcase

      // READ POSITIONS OF OWNER JOBS
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (rd_gnt[e] && eng_running[e] && eng_owner[e] && launch_engine_now[e] == 1'b0)
          eng_keep_wpos[e] <= rd_wpos[e];
      end

      // DONE AND SQUASH
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (done_accept[e] || squash_rows[e] || squash_full[e]) begin
          eng_state[e] <= (squash_rows[e] || squash_full[e]) ? ENGINE_SQUASHING : ENGINE_FREE;
          // The row below keeps its limit when this row fails or is squashed,
          // because it must stall at the failure until it is squashed too. The flag of an
          // engine that takes a new launch in this cycle belongs to its old job.
          if (done_accept[e] && done[e].status == DONE_OK) begin
            eng_above[next_engine(ENGINE_BITS'(e))] <= 1'b0;
          end else if ((eng_above[next_engine(ENGINE_BITS'(e))] && !launch_engine_now[next_engine(ENGINE_BITS'(e))])
                       || row_launch_now[next_engine(ENGINE_BITS'(e))]) begin
            eng_hold[next_engine(ENGINE_BITS'(e))] <= 1'b1;
          end
          if (rows_phase && head_prev_engine == ENGINE_BITS'(e) && action != ACTION_ROW)
            head_above_running <= 1'b0;
        end
        if (eng_state[e] == ENGINE_SQUASHING && launch_ready[e] && !engine_busy[e] && !done_valid[e])
          eng_state[e] <= ENGINE_FREE;
        if (done_take[e]) begin
          done_hold[e] <= 1'b1;
          done_held[e] <= done[e];
          done_slot[e] <= eng_slot[e];
          done_row[e] <= eng_row[e];
        end
        if (done_replay[e] || squash_full[e])
          slot_replay[eng_slot[e]] <= 1'b1;
      end
      // END OF THE ROW ABOVE
      // The end is added up a cycle after the done, to keep the engine select and the sum
      // apart. A row is planned a cycle before it is launched, when its start is registered.
      above_bytes <= decode_bytes[head_prev_engine];
      above_done <= rows_phase && done_accept[head_prev_engine] && done[head_prev_engine].status == DONE_OK;
      if (action == ACTION_SLICE || action == ACTION_ROW || action == ACTION_END_ROWS) begin
        above_done <= 1'b0;
        above_end_valid <= 1'b0;
      end else if (above_done) begin
        above_end_valid <= 1'b1;
        above_end_pos <= rows_start_pos + above_bytes;
      end
      row_start_next <= row_serial ? above_end_pos : entry_first.start;
      row_past_end_q <= slot_end_known[head_slot] && entry_distance >= nal_distance;
      past_end_checked_q <= head_known && !entry_pop && !(entry_valid && entry_ready);

      // ROW END TO THE ENGINE
      row_end_valid <= '0;
      if (row_end_send)
        row_end_valid[head_prev_engine] <= 1'b1;
      row_end.bounded <= ~entry_first.serial;
      row_end.end_pos <= (slot_end_known[head_slot] && nal_distance < entry_distance) ? head_nal_end : entry_first.start;
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (launch_engine_now[e])
          eng_row_end_pending[e] <= job.row_end_pending;
        else if (done_accept[e] || squash_rows[e] || squash_full[e] || (row_end_send && head_prev_engine == ENGINE_BITS'(e)))
          eng_row_end_pending[e] <= 1'b0;
      end

      // A serial row below may start at any word from the decode position of the row above
      // on, which only moves forward. An engine shows its last job's position until it takes
      // its launch, so the new row's start is held until then. The word sum drops the carry
      // of the byte offsets, so it can lag by a word.
      if (action == ACTION_SLICE || action == ACTION_ROW)
        serial_keep_wpos <= job.start[19:4];
      else if (above_end_valid)
        serial_keep_wpos <= above_end_pos[19:4];
      else if (head_above_running && !launch_valid[head_prev_engine])
        serial_keep_wpos <= rows_start_pos[19:4] + decode_bytes[head_prev_engine][19:4];

      if (pick_valid)
        done_hold[pick_engine] <= 1'b0;
      apply_valid <= pick_valid;
      apply_done <= done_held[pick_engine];
      apply_slot <= done_slot[pick_engine];
      apply_row <= done_row[pick_engine];
      squash <= squash_rows | squash_full;

      if (apply_valid) begin
        slot_bins[apply_slot] <= slot_bins[apply_slot] + apply_done.bin_count;
        if (apply_done.status == DONE_ERROR) begin
          slot_failed[apply_slot] <= 1'b1;
          if (!slot_failed[apply_slot] || apply_done.last_addr + 16'd1 < slot_addr[apply_slot])
            slot_addr[apply_slot] <= apply_done.last_addr + 16'd1;
          if (apply_in_chain && (slot_desc[apply_slot].dependent || slot_desc[apply_slot].dependent_enabled || slot_desc[apply_slot].wpp))
            chain_failed <= 1'b1;
        end else if (!slot_failed[apply_slot] && apply_done.last_addr > slot_addr[apply_slot]) begin
          slot_addr[apply_slot] <= apply_done.last_addr;
        end
      end

      // CTU LIMITS
      for (int e = 0; e < NUM_ENGINES; e++) begin
        limit_value[e] <= ctu_limit_clear[e] ? 8'd0 : limit_value_next[e];
        limit_free[e] <= ~ctu_limit_clear[e] & limit_free_next[e];
      end

      // RETIRE IN STREAM ORDER
      // The oldest slice is loaded whenever the port is free, so the retire
      // decision does not drive the enables of the whole register.
      if (retire_valid && retire_ready)
        retire_valid <= 1'b0;
      if (!retire_valid || retire_ready) begin
        retire.seq <= retire_seq;
        retire.pic_num <= slot_desc[retire_slot].pic_num;
        retire.standard <= slot_desc[retire_slot].standard;
        retire.new_pic <= slot_desc[retire_slot].new_pic;
        retire.first_addr <= slot_desc[retire_slot].first_addr;
        retire.pic_width <= slot_desc[retire_slot].pic_width;
        retire.pic_height <= slot_desc[retire_slot].pic_height;
        retire.ctb_log2 <= slot_desc[retire_slot].ctb_log2;
        retire.field_pic <= slot_desc[retire_slot].field_pic;
        retire.bottom_field <= slot_desc[retire_slot].bottom_field;
        retire.pic_width_min_cb <= slot_desc[retire_slot].pic_width_min_cb;
        retire.pic_height_min_cb <= slot_desc[retire_slot].pic_height_min_cb;
        retire.bin_count <= slot_bins[retire_slot];
        if (slot_inherited[retire_slot]) begin
          retire.status <= RETIRE_INHERITED;
          retire.last_addr <= slot_desc[retire_slot].first_addr;
          retire.bin_count <= '0;
        end else if (slot_failed[retire_slot]) begin
          retire.status <= RETIRE_ERROR;
          retire.last_addr <= slot_addr[retire_slot] - 16'd1;
        end else begin
          retire.status <= RETIRE_OK;
          retire.last_addr <= slot_addr[retire_slot];
        end
      end
      if (retire_now) begin
        retire_valid <= 1'b1;
        slot_valid[retire_slot] <= 1'b0;
        retire_seq <= retire_seq + 8'd1;
      end

      // RELEASE
      head_moved <= head_advance;
      head_keep_held <= keep_wpos[HEAD_KEEP];
      if (slice_valid && slice_ready)
        arrival_wpos <= slice_desc.data_start[19:4];
      replay_keep_valid <= replay_found;
      replay_keep_wpos <= slot_desc[replay_slot].data_start[19:4];
      eng_keep_linger <= done_replay;
      pair_distance <= pair_next;
      distance_reference <= bs_wr_wpos;
      bs_release_wpos <= distance_reference - 16'(oldest_distance);
      buffer_full <= (bs_wr_wpos - bs_release_wpos) >= BUFFER_WORDS;
      parse_seen <= parse_wpos;
      if (parse_wpos != parse_seen || bs_wr_wpos != distance_reference || launch_engine_now != '0 || (|rd_gnt))
        release_settle <= 2'd3;
      else if (release_settle != 2'd0)
        release_settle <= release_settle - 2'd1;

      // QUIESCE
      // Engines refuse launches under quiesce_req, so a launch registered as the request rises
      // waits in launch_valid until the switch is over and must not hold the acknowledge.
      quiesce_ack <= quiesce_req;
      retire_blocked <= ~retire_ready;
    end
  end

  function automatic logic head_chain_job(input action_t kind, input logic independent, input logic chain);
    if (kind == ACTION_ROW)
      return 1'b1;
    if (kind == ACTION_SLICE && !independent)
      return 1'b1;
    return kind == ACTION_SLICE && chain;
  endfunction

  // A kept word behind the write position lies within the buffer.
  keep_in_buffer: assert property (@(posedge clk) disable iff (rst)
    (keep_valid & ~keep_ahead & keep_too_far) == '0);

  // The engine may not finish a second job before the first done is applied.
  no_done_overrun: assert property (@(posedge clk) disable iff (rst)
    (done_take & done_hold & ~(pick_valid ? (NUM_ENGINES'(1) << pick_engine) : '0)) == '0);

  // IDLE AND CLOCK REQUEST
  logic engines_quiet;

  always_comb begin
    engines_quiet = 1'b1;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (eng_state[e] != ENGINE_FREE)
        engines_quiet = 1'b0;
    end
  end

  assign idle = (tail_seq == retire_seq) & ~retire_valid & ~(|launch_valid) & engines_quiet & (entry_count == '0) & ~(|done_hold) & ~apply_valid;

  assign clk_req = ~idle | slice_valid | entry_valid | (|done_valid) | nal_end_valid | (|rd_gnt) | (|squash) | (quiesce_req != quiesce_ack) | (release_settle != 2'd0) | (parse_wpos != parse_seen) | (bs_wr_wpos != distance_reference);

endmodule
