// Slice-address tracker: record ordering and output, slice order checks and the damage map.
module sed_tracker
  import sed_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic [NUM_ENGINES-1:0] lane_rec_valid,
  input  record_t [NUM_ENGINES-1:0] lane_rec,
  input  logic hdr_rec_valid,
  output logic hdr_rec_ready,
  input  record_t hdr_rec,

  input  logic retire_valid,
  output logic retire_ready,
  input  retire_t retire,

  output logic dmg_valid,
  input  logic dmg_ready,
  output record_t dmg_data,

  input  logic map_rd_req,
  input  logic [7:0] map_rd_addr,
  output logic map_rd_valid,
  output logic [127:0] map_rd_data,
  input  logic map_clear_req,
  output logic map_clear_busy,

  output logic record_sent,

  input  logic quiesce_req,
  output logic quiesce_ack,
  output logic idle,
  output logic clk_req
);

  localparam int SOURCES = NUM_ENGINES + 2;
  localparam int PARSER = NUM_ENGINES;
  localparam int TRACKER = NUM_ENGINES + 1;
  // Retires stop while more than this many records wait. The dispatcher then
  // launches nothing, so each lane can add at most one record per job in flight.
  localparam int RETIRE_LIMIT = 1;
  localparam int MAP_ITEMS = 4;
  localparam int RETIRE_MAP_ITEMS = 3;

  typedef struct packed {
    logic [15:0] first_addr;
    logic [15:0] last_addr;
    logic standard;
    logic [7:0] pic_width;
    logic [2:0] ctb_log2;
    logic field_pic;
    logic bottom_field;
    logic [7:0] block_columns;     // 16x16 blocks inside the picture
    logic [7:0] block_rows;
  } map_item_t;

  // QUEUE ENTRIES
  // A queue keeps only the fields that vary. Lane and parser records name one
  // address (first equals last) and the source is the queue's own, and tracker
  // records carry element 0.
  localparam int CORE_BITS = 37;
  localparam int UNIT_BITS = CORE_BITS + 8;
  localparam int SPAN_BITS = CORE_BITS + 16;

  function automatic logic [SPAN_BITS-1:0] entry_of(input int source, input record_t rec);
    logic [CORE_BITS-1:0] core;
    core = {rec.cause, rec.standard, rec.pic_num, rec.first_addr, rec.seq};
    if (source == TRACKER)
      return {rec.last_addr, core};
    return SPAN_BITS'({rec.element, core});
  endfunction

  function automatic record_t record_of(input int source, input logic [SPAN_BITS-1:0] entry);
    record_t rec;
    {rec.cause, rec.standard, rec.pic_num, rec.first_addr, rec.seq} = entry[CORE_BITS-1:0];
    if (source == TRACKER) begin
      rec.source = SOURCE_TRACKER;
      rec.element = 8'd0;
      rec.last_addr = entry[SPAN_BITS-1:CORE_BITS];
    end else begin
      rec.source = (source == PARSER) ? SOURCE_PARSER : 3'(source);
      rec.element = entry[UNIT_BITS-1:CORE_BITS];
      rec.last_addr = rec.first_addr;
    end
    return rec;
  endfunction

  // RECORD SOURCES
  // Priority among records registered in the same cycle: lanes in order, then
  // the parser, then the tracker itself.
  logic header_valid;
  logic [UNIT_BITS-1:0] header_entry;
  record_t header_rec;
  logic tracker_rec_valid;
  logic [SPAN_BITS-1:0] tracker_entry;
  record_t tracker_rec;
  logic [SOURCES-1:0] source_valid;
  record_t [SOURCES-1:0] source_rec;

  always_comb begin
    for (int s = 0; s < NUM_ENGINES; s++) begin
      source_valid[s] = lane_rec_valid[s];
      source_rec[s] = lane_rec[s];
    end
    source_valid[PARSER] = header_valid;
    source_rec[PARSER] = header_rec;
    source_valid[TRACKER] = tracker_rec_valid;
    source_rec[TRACKER] = tracker_rec;
  end

  // RECORD QUEUES
  // Each source has its own queue, so no entry has more than one writer.
  // Records carry the number of the cycle group they arrived in, and the
  // oldest group leaves first, lanes before the parser before the tracker.
  // A lane queue holds at most two records, one that waited when its engine's
  // job was launched and the job's own. The parser waits on hdr_rec_ready.
  localparam int LANE_DEPTH = 2;
  localparam int PARSER_DEPTH = 2;
  localparam int TRACKER_DEPTH = 2;
  localparam int STAMP_BITS = 5;

  function automatic int depth_of(input int source);
    if (source < NUM_ENGINES)
      return LANE_DEPTH;
    if (source == PARSER)
      return PARSER_DEPTH;
    return TRACKER_DEPTH;
  endfunction

  logic [STAMP_BITS-1:0] group;
  logic [STAMP_BITS-1:0] tracker_stamp;
  logic [SOURCES-1:0] queue_nonempty;
  logic [SOURCES-1:0][2:0] queue_count;
  record_t [SOURCES-1:0] queue_head_rec;
  logic [SOURCES-1:0][STAMP_BITS-1:0] queue_head_age;
  logic [SOURCES-1:0] pop_source;
  logic output_free;
  logic any_queued;
  logic record_available;
  logic [SOURCES-1:0] winner;
  logic [5:0] queued_total;

  // A retire that makes records counts as an arrival in the cycle after it is
  // accepted, so a record that arrives later cannot share its group.
  logic stamp_pending;

  always_ff @(posedge clk) begin
    if (rst)
      group <= '0;
    else if ((|source_valid) || stamp_pending)
      group <= group + 1'b1;
  end

  for (genvar s = 0; s < SOURCES; s++) begin : g_queue
    localparam int DEPTH = depth_of(s);
    localparam int POINTER_BITS = $clog2(DEPTH);
    localparam int WIDTH = (s == TRACKER) ? SPAN_BITS : UNIT_BITS;
    logic [WIDTH-1:0] data [DEPTH];
    logic [STAMP_BITS-1:0] stamp [DEPTH];
    logic [POINTER_BITS-1:0] head;
    logic [POINTER_BITS-1:0] tail;
    logic [2:0] count;

    always_ff @(posedge clk) begin
      if (rst) begin
        head <= '0;
        tail <= '0;
        count <= '0;
        for (int i = 0; i < DEPTH; i++) begin
          data[i] <= '0;
          stamp[i] <= '0;
        end
      end else begin
        if (source_valid[s]) begin
          data[tail] <= WIDTH'(entry_of(s, source_rec[s]));
          stamp[tail] <= (s == TRACKER) ? tracker_stamp : group;
          tail <= tail + 1'b1;
        end
        if (pop_source[s])
          head <= head + 1'b1;
        count <= count + 3'(source_valid[s]) - 3'(pop_source[s]);
      end
    end

    assign queue_count[s] = count;
    assign queue_nonempty[s] = count != 3'd0;
    assign queue_head_rec[s] = record_of(s, SPAN_BITS'(data[head]));
    assign queue_head_age[s] = group - stamp[head];

    // A record that finds its queue full is lost, which the sizing rules out.
    no_queue_overflow: assert property (@(posedge clk) disable iff (rst)
      32'(count) + 32'(source_valid[s]) - 32'(pop_source[s]) <= DEPTH);
  end

  // oldest queued record, ties to the lower source
  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      winner[s] = queue_nonempty[s];
      for (int t = 0; t < SOURCES; t++) begin
        if (t != s && queue_nonempty[t]) begin
          if (queue_head_age[t] > queue_head_age[s] || (queue_head_age[t] == queue_head_age[s] && t < s))
            winner[s] = 1'b0;
        end
      end
    end
  end

  // first new record, used when nothing older waits
  // A tracker record carries the age of its retire, so it can be older than
  // the records that arrive with it.
  logic [SOURCES-1:0] first_new;

  always_comb begin
    first_new = '0;
    for (int s = SOURCES - 1; s >= 0; s--) begin
      if (source_valid[s]) begin
        first_new = '0;
        first_new[s] = 1'b1;
      end
    end
    if (tracker_rec_valid && tracker_stamp != group) begin
      first_new = '0;
      first_new[TRACKER] = 1'b1;
    end
  end

  assign any_queued = |queue_nonempty;
  assign output_free = ~dmg_valid | dmg_ready;
  assign record_available = any_queued | (|source_valid);
  assign pop_source = output_free ? (any_queued ? winner : first_new) : '0;

  always_comb begin
    queued_total = '0;
    for (int s = 0; s < SOURCES; s++)
      queued_total = queued_total + 6'(queue_count[s]);
  end

  // PARSER INPUT
  // The parser's record is registered here, so that it arrives in the same
  // cycle as lane records whose elements were registered with it.
  assign hdr_rec_ready = (32'(queue_count[PARSER]) + 32'(header_valid)) < PARSER_DEPTH;

  always_ff @(posedge clk) begin
    if (rst) begin
      header_valid <= 1'b0;
      header_entry <= '0;
    end else begin
      header_valid <= hdr_rec_valid & hdr_rec_ready;
      if (hdr_rec_valid && hdr_rec_ready)
        header_entry <= UNIT_BITS'(entry_of(PARSER, hdr_rec));
    end
  end

  assign header_rec = record_of(PARSER, SPAN_BITS'(header_entry));

  // OUTPUT REGISTER
  record_t next_record;

  always_comb begin
    next_record = '0;
    for (int s = 0; s < SOURCES; s++) begin
      if (any_queued ? winner[s] : first_new[s])
        next_record = next_record | (any_queued ? queue_head_rec[s] : source_rec[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dmg_valid <= 1'b0;
      dmg_data <= '0;
      record_sent <= 1'b0;
    end else begin
      record_sent <= dmg_valid & dmg_ready;
      if (output_free) begin
        dmg_valid <= record_available;
        dmg_data <= next_record;
      end
    end
  end

  // SLICE ORDER
  // Every decision is taken in the cycle that accepts the retire, and the
  // records follow one a cycle from the next cycle on.
  typedef enum logic {
    ORDER_IDLE,
    ORDER_CHECK
  } order_state_t;

  order_state_t order_state;
  retire_t slice;
  map_item_t slice_geometry;
  logic starts_picture;
  logic pending_end;
  logic pending_range;
  logic pending_inherit;
  logic pending_error;
  logic range_overlap;
  logic [15:0] range_first;
  logic [15:0] range_last;
  logic [15:0] next_after;
  logic picture_valid;
  logic [7:0] picture_num;
  logic picture_standard;
  logic [15:0] picture_size;
  logic [15:0] next_expected;
  map_item_t picture_geometry;
  logic record_room;
  logic quiesce_seen;
  logic [$clog2(MAP_ITEMS):0] map_count;
  logic map_push;
  map_item_t map_push_item;
  logic retire_accept;
  logic [15:0] base;
  logic [9:0] block_columns;
  logic [9:0] block_rows;

  assign record_room = (32'(queue_count[TRACKER]) + 32'(tracker_rec_valid)) < TRACKER_DEPTH;
  // One retire queues at most three map items, so the map queue never overflows.
  assign retire_ready = (order_state == ORDER_IDLE) & (queued_total <= 6'(RETIRE_LIMIT)) & ~quiesce_seen & (32'(map_count) <= MAP_ITEMS - RETIRE_MAP_ITEMS);
  assign retire_accept = retire_valid & retire_ready;

  always_comb begin
    base = (retire.new_pic || !picture_valid) ? 16'd0 : next_expected;
    block_columns = (retire.pic_width_min_cb + 10'd1) >> 1;
    block_rows = (retire.pic_height_min_cb + 10'd1) >> 1;
    if (!retire.standard || block_columns > 10'd240)
      block_columns = 10'd240;
    if (!retire.standard || block_rows > 10'd135)
      block_rows = 10'd135;
  end

  assign tracker_rec = record_of(TRACKER, tracker_entry);

  function automatic logic [SPAN_BITS-1:0] tracker_record(
    input logic [3:0] cause,
    input logic standard,
    input logic [7:0] pic_num,
    input logic [15:0] first_addr,
    input logic [15:0] last_addr,
    input logic [7:0] seq
  );
    record_t rec;
    rec.cause = cause;
    rec.source = SOURCE_TRACKER;
    rec.standard = standard;
    rec.pic_num = pic_num;
    rec.first_addr = first_addr;
    rec.last_addr = last_addr;
    rec.element = 8'd0;
    rec.seq = seq;
    return entry_of(TRACKER, rec);
  endfunction

  function automatic map_item_t with_range(
    input map_item_t geometry,
    input logic [15:0] first_addr,
    input logic [15:0] last_addr
  );
    map_item_t item;
    item = geometry;
    item.first_addr = first_addr;
    item.last_addr = last_addr;
    return item;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      order_state <= ORDER_IDLE;
      slice <= '0;
      slice_geometry <= '0;
      starts_picture <= 1'b0;
      pending_end <= 1'b0;
      pending_range <= 1'b0;
      pending_inherit <= 1'b0;
      pending_error <= 1'b0;
      range_overlap <= 1'b0;
      range_first <= '0;
      range_last <= '0;
      next_after <= '0;
      tracker_stamp <= '0;
      stamp_pending <= 1'b0;
      picture_valid <= 1'b0;
      picture_num <= '0;
      picture_standard <= 1'b0;
      picture_size <= '0;
      next_expected <= '0;
      picture_geometry <= '0;
      tracker_rec_valid <= 1'b0;
      tracker_entry <= '0;
      map_push <= 1'b0;
      map_push_item <= '0;
    end else begin
      tracker_rec_valid <= 1'b0;
      map_push <= 1'b0;
      stamp_pending <= 1'b0;
      case (order_state)
        ORDER_IDLE: begin
          if (retire_accept) begin
            slice <= retire;
            slice_geometry.standard <= retire.standard;
            slice_geometry.pic_width <= retire.pic_width;
            slice_geometry.ctb_log2 <= retire.ctb_log2;
            slice_geometry.field_pic <= retire.field_pic;
            slice_geometry.bottom_field <= retire.bottom_field;
            slice_geometry.block_columns <= block_columns[7:0];
            slice_geometry.block_rows <= block_rows[7:0];
            starts_picture <= retire.new_pic | ~picture_valid;
            pending_end <= retire.new_pic & picture_valid & (next_expected < picture_size);
            pending_range <= retire.first_addr != base;
            range_overlap <= retire.first_addr < base;
            range_first <= (retire.first_addr > base) ? base : retire.first_addr;
            range_last <= (retire.first_addr > base) ? retire.first_addr - 16'd1 : base - 16'd1;
            pending_inherit <= retire.status == RETIRE_INHERITED;
            pending_error <= retire.status == RETIRE_ERROR;
            if (retire.status == RETIRE_INHERITED)
              next_after <= retire.first_addr + 16'd1;
            else if (retire.status == RETIRE_ERROR)
              next_after <= retire.last_addr + 16'd2;
            else
              next_after <= retire.last_addr + 16'd1;
            // same age as a lane record whose element was registered with the retire
            tracker_stamp <= group + STAMP_BITS'(|source_valid);
            stamp_pending <= (retire.new_pic & picture_valid & (next_expected < picture_size)) | (retire.first_addr != base) | (retire.status == RETIRE_INHERITED);
            order_state <= ORDER_CHECK;
          end
        end

        ORDER_CHECK: begin
          if (pending_end) begin
            if (record_room) begin
              tracker_rec_valid <= 1'b1;
              tracker_entry <= tracker_record(CAUSE_GAP, picture_standard, picture_num, next_expected, picture_size - 16'd1, slice.seq);
              map_push <= 1'b1;
              map_push_item <= with_range(picture_geometry, next_expected, picture_size - 16'd1);
              pending_end <= 1'b0;
            end
          end else begin
            if (starts_picture) begin
              picture_valid <= 1'b1;
              picture_num <= slice.pic_num;
              picture_standard <= slice.standard;
              picture_size <= 16'(slice.pic_width * slice.pic_height);
              picture_geometry <= slice_geometry;
              starts_picture <= 1'b0;
            end

            // gap or overlap before the slice
            if (pending_range) begin
              if (record_room) begin
                tracker_rec_valid <= 1'b1;
                tracker_entry <= tracker_record(range_overlap ? CAUSE_OVERLAP : CAUSE_GAP, slice.standard, slice.pic_num, range_first, range_last, slice.seq);
                map_push <= 1'b1;
                map_push_item <= with_range(slice_geometry, range_first, range_last);
                pending_range <= 1'b0;
              end
            end else if (pending_inherit) begin
              if (record_room) begin
                tracker_rec_valid <= 1'b1;
                tracker_entry <= tracker_record(CAUSE_INHERITED, slice.standard, slice.pic_num, slice.first_addr, slice.first_addr, slice.seq);
                map_push <= 1'b1;
                map_push_item <= with_range(slice_geometry, slice.first_addr, slice.first_addr);
                pending_inherit <= 1'b0;
              end
            end else begin
              // the failing unit, whose record came from its lane
              if (pending_error) begin
                map_push <= 1'b1;
                map_push_item <= with_range(slice_geometry, slice.last_addr + 16'd1, slice.last_addr + 16'd1);
              end
              pending_error <= 1'b0;
              next_expected <= next_after;
              order_state <= ORDER_IDLE;
            end
          end
        end

        default: begin
          order_state <= ORDER_IDLE;
        end
      endcase
    end
  end

  // MAP WORK QUEUE
  // Parser records are not mapped, because a dropped slice has no picture
  // geometry that the tracker could trust.
  map_item_t map_items [MAP_ITEMS];
  logic [$clog2(MAP_ITEMS)-1:0] map_items_head;
  logic [$clog2(MAP_ITEMS)-1:0] map_items_tail;
  logic map_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      map_items_head <= '0;
      map_items_tail <= '0;
      map_count <= '0;
      for (int i = 0; i < MAP_ITEMS; i++)
        map_items[i] <= '0;
    end else begin
      if (map_push) begin
        map_items[map_items_tail] <= map_push_item;
        map_items_tail <= map_items_tail + 1'b1;
      end
      if (map_pop)
        map_items_head <= map_items_head + 1'b1;
      map_count <= map_count + ($clog2(MAP_ITEMS)+1)'(map_push) - ($clog2(MAP_ITEMS)+1)'(map_pop);
    end
  end

  // DAMAGE MAP
  typedef enum logic [3:0] {
    MAP_IDLE,
    MAP_DIVIDE,
    MAP_SEGMENT,
    MAP_ROW,
    MAP_ISSUE,
    MAP_READ_WAIT,
    MAP_READ_CAPTURE,
    MAP_WRITE,
    MAP_NEXT_WORD,
    MAP_NEXT_ROW,
    MAP_CLEAR,
    MAP_HOST_WAIT,
    MAP_HOST_CAPTURE,
    MAP_BASE,
    MAP_SPAN
  } map_state_t;

  map_state_t map_state;
  map_item_t item;
  logic item_active;
  logic [15:0] address;            // first unit of the current row segment
  logic [7:0] remainder;
  logic [15:0] quotient;
  logic [4:0] divide_step;
  logic [7:0] column;              // unit column of that address
  logic [7:0] row;                 // unit row of that address
  logic [7:0] segment_end;         // last unit column of the segment
  logic [7:0] segment_units;       // units from the segment start to the row end
  logic segment_last;              // the item ends in this row
  logic [1:0] sub_row;
  logic [1:0] size_shift;          // log2 of 16x16 blocks a unit side
  logic [8:0] row_block;
  logic [8:0] first_column_block;
  logic [8:0] last_column_block;
  logic [14:0] row_first_block;
  logic [14:0] block_first;
  logic [14:0] block_last;
  logic [7:0] word;
  logic [127:0] word_data;
  logic ram_enable;
  logic ram_write;
  logic [7:0] ram_addr;
  logic [127:0] ram_rdata;
  logic read_pending;
  logic [7:0] read_addr;
  logic clear_pending;
  logic [7:0] clear_addr;

  assign map_pop = (map_state == MAP_IDLE) & ~clear_pending & ~read_pending & (map_count != '0);
  assign map_rd_data = word_data;
  assign map_clear_busy = clear_pending | (map_state == MAP_CLEAR);

  // blocks of the current row segment
  logic [8:0] block_row;
  logic [8:0] block_col_first;
  logic [8:0] block_col_last;
  logic [14:0] row_base;

  always_comb begin
    if (!item.standard && item.field_pic)
      block_row = {row, item.bottom_field};
    else
      block_row = (9'(row) << size_shift) + 9'(sub_row);
    block_col_first = 9'(column) << size_shift;
    block_col_last = (9'(segment_end) << size_shift) + ((9'd1 << size_shift) - 9'd1);
    if (block_col_last >= 9'(item.block_columns))
      block_col_last = 9'(item.block_columns) - 9'd1;
    row_base = (15'(row_block) << 8) - (15'(row_block) << 4);
  end

  // bits of the current word inside the segment
  logic [6:0] mask_low;
  logic [6:0] mask_high;
  logic [127:0] mask;

  always_comb begin
    mask_low = (word == block_first[14:7]) ? block_first[6:0] : 7'd0;
    mask_high = (word == block_last[14:7]) ? block_last[6:0] : 7'd127;
    for (int i = 0; i < 128; i++)
      mask[i] = (7'(i) >= mask_low) & (7'(i) <= mask_high);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      map_state <= MAP_IDLE;
      item <= '0;
      item_active <= 1'b0;
      size_shift <= '0;
      row_block <= '0;
      first_column_block <= '0;
      last_column_block <= '0;
      row_first_block <= '0;
      address <= '0;
      remainder <= '0;
      quotient <= '0;
      divide_step <= '0;
      column <= '0;
      row <= '0;
      segment_end <= '0;
      segment_units <= '0;
      segment_last <= 1'b0;
      sub_row <= '0;
      block_first <= '0;
      block_last <= '0;
      word <= '0;
      word_data <= '0;
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      ram_addr <= '0;
      read_pending <= 1'b0;
      read_addr <= '0;
      clear_pending <= 1'b0;
      clear_addr <= '0;
      map_rd_valid <= 1'b0;
    end else begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      map_rd_valid <= 1'b0;
      if (map_rd_req) begin
        read_pending <= 1'b1;
        read_addr <= map_rd_addr;
      end
      if (map_clear_req)
        clear_pending <= 1'b1;

      case (map_state)
        MAP_IDLE: begin
          item_active <= 1'b0;
          if (clear_pending || read_pending) begin
            map_state <= MAP_ISSUE;
          end else if (map_count != '0) begin
            item <= map_items[map_items_head];
            item_active <= 1'b1;
            if (map_items[map_items_head].standard && map_items[map_items_head].ctb_log2 > 3'd4)
              size_shift <= 2'(map_items[map_items_head].ctb_log2 - 3'd4);
            else
              size_shift <= 2'd0;
            address <= map_items[map_items_head].first_addr;
            remainder <= '0;
            quotient <= map_items[map_items_head].first_addr;
            divide_step <= '0;
            map_state <= MAP_DIVIDE;
          end
        end

        // restoring division of the first address by the picture width
        MAP_DIVIDE: begin
          if (item.pic_width == 8'd0 || item.first_addr > item.last_addr) begin
            map_state <= MAP_IDLE;
          end else if (divide_step == 5'd16) begin
            column <= remainder;
            row <= quotient[7:0];
            map_state <= MAP_SEGMENT;
          end else begin
            if ({remainder, quotient[15]} >= 9'(item.pic_width)) begin
              remainder <= 8'({remainder, quotient[15]} - 9'(item.pic_width));
              quotient <= {quotient[14:0], 1'b1};
            end else begin
              remainder <= {remainder[6:0], quotient[15]};
              quotient <= {quotient[14:0], 1'b0};
            end
            divide_step <= divide_step + 5'd1;
          end
        end

        // units of this row that the item covers
        MAP_SEGMENT: begin
          segment_units <= item.pic_width - column;
          segment_last <= item.last_addr - address < 16'(item.pic_width - column);
          if (item.last_addr - address < 16'(item.pic_width - column))
            segment_end <= column + 8'(item.last_addr - address);
          else
            segment_end <= item.pic_width - 8'd1;
          sub_row <= '0;
          map_state <= MAP_ROW;
        end

        // Block row, columns, row base and span take a cycle each, so each cycle
        // holds one adder.
        MAP_ROW: begin
          row_block <= block_row;
          first_column_block <= block_col_first;
          last_column_block <= block_col_last;
          map_state <= MAP_BASE;
        end

        MAP_BASE: begin
          row_first_block <= row_base;
          if (row_block >= 9'(item.block_rows) || first_column_block >= 9'(item.block_columns))
            map_state <= MAP_NEXT_ROW;
          else
            map_state <= MAP_SPAN;
        end

        MAP_SPAN: begin
          block_first <= row_first_block + 15'(first_column_block);
          block_last <= row_first_block + 15'(last_column_block);
          word <= 8'((row_first_block + 15'(first_column_block)) >> 7);
          map_state <= MAP_ISSUE;
        end

        // Host work is taken only here, between words, so a host read never
        // sees half of a read-modify-write.
        MAP_ISSUE: begin
          if (clear_pending) begin
            clear_pending <= map_clear_req;
            clear_addr <= '0;
            word_data <= '0;
            // The clear wipes the words that an item in progress has written, so the
            // item is walked again from its first address afterwards.
            address <= item.first_addr;
            remainder <= '0;
            quotient <= item.first_addr;
            divide_step <= '0;
            map_state <= MAP_CLEAR;
          end else if (read_pending) begin
            read_pending <= map_rd_req;
            ram_enable <= 1'b1;
            ram_addr <= read_addr;
            map_state <= MAP_HOST_WAIT;
          end else if (item_active) begin
            ram_enable <= 1'b1;
            ram_addr <= word;
            map_state <= MAP_READ_WAIT;
          end else begin
            map_state <= MAP_IDLE;
          end
        end

        MAP_READ_WAIT: begin
          map_state <= MAP_READ_CAPTURE;
        end

        // The merged word is also the write data, so the map needs no second
        // 128-bit register at its input.
        MAP_READ_CAPTURE: begin
          word_data <= ram_rdata | mask;
          map_state <= MAP_WRITE;
        end

        MAP_WRITE: begin
          ram_enable <= 1'b1;
          ram_write <= 1'b1;
          ram_addr <= word;
          map_state <= MAP_NEXT_WORD;
        end

        MAP_NEXT_WORD: begin
          if (word != block_last[14:7]) begin
            word <= word + 8'd1;
            map_state <= MAP_ISSUE;
          end else if (sub_row != 2'((3'd1 << size_shift) - 3'd1)) begin
            sub_row <= sub_row + 2'd1;
            map_state <= MAP_ROW;
          end else begin
            map_state <= MAP_NEXT_ROW;
          end
        end

        MAP_NEXT_ROW: begin
          if (segment_last) begin
            map_state <= MAP_IDLE;
          end else begin
            address <= address + 16'(segment_units);
            column <= '0;
            row <= row + 8'd1;
            map_state <= MAP_SEGMENT;
          end
        end

        MAP_CLEAR: begin
          ram_enable <= 1'b1;
          ram_write <= 1'b1;
          ram_addr <= clear_addr;
          clear_addr <= clear_addr + 8'd1;
          if (clear_addr == 8'd255)
            map_state <= item_active ? MAP_DIVIDE : MAP_ISSUE;
        end

        MAP_HOST_WAIT: begin
          map_state <= MAP_HOST_CAPTURE;
        end

        MAP_HOST_CAPTURE: begin
          word_data <= ram_rdata;
          map_rd_valid <= 1'b1;
          map_state <= MAP_ISSUE;
        end

        default: begin
          map_state <= MAP_IDLE;
        end
      endcase
    end
  end

  sed_sram_256x128 u_map (
    .clk(clk),
    .enable(ram_enable),
    .write(ram_write),
    .addr(ram_addr),
    .wdata(word_data),
    .rdata(ram_rdata)
  );

  // QUIESCE AND IDLE
  logic [1:0] quiet_cycles;
  logic records_quiet;

  assign records_quiet = ~any_queued & ~dmg_valid & ~(|lane_rec_valid) & ~hdr_rec_valid & ~header_valid & ~tracker_rec_valid & (order_state == ORDER_IDLE);

  // Two quiet cycles cover a failing element still on its way through a lane.
  always_ff @(posedge clk) begin
    if (rst) begin
      quiet_cycles <= '0;
      quiesce_ack <= 1'b0;
      quiesce_seen <= 1'b0;
    end else begin
      quiesce_seen <= quiesce_req;
      if (!quiesce_req || !records_quiet)
        quiet_cycles <= '0;
      else if (quiet_cycles != 2'd3)
        quiet_cycles <= quiet_cycles + 2'd1;
      quiesce_ack <= quiesce_req & records_quiet & (quiet_cycles >= 2'd2);
    end
  end

  // A map item still in map_push counts as pending, or the clock would stop with it
  // outside the queue. A host read is not a map update, so it keeps the clock running
  // but leaves idle high.
  logic map_quiet;
  logic host_quiet;

  assign map_quiet = ~map_push & (map_count == '0) & ~item_active & ~clear_pending & (map_state != MAP_CLEAR);
  assign host_quiet = (map_state == MAP_IDLE) & ~read_pending & ~map_rd_valid & ~ram_enable;

  assign idle = records_quiet & ~record_sent & map_quiet;

  assign clk_req = ~idle | ~host_quiet | (|lane_rec_valid) | hdr_rec_valid | retire_valid | map_rd_req | map_clear_req | (quiesce_req != quiesce_ack) | (quiesce_req & (quiet_cycles != 2'd3));

endmodule
