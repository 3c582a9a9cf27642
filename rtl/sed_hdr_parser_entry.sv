// Removed-byte log of one slice NAL and the correction of its wavefront entry points.
module sed_hdr_parser_entry
  import sed_pkg::*;
#(
  parameter int LOG_DEPTH = 32
) (
  input  logic clk,
  input  logic rst,

  input  logic ep_valid,
  input  ep_t ep,
  input  logic [15:0] bs_wr_wpos,

  input  logic [7:0] cur_index,
  output logic log_overflowed,

  input  logic end_known,

  input  logic header_request,
  input  logic [19:0] data_offset,
  output logic header_done,
  output logic [19:0] data_raw,

  input  logic entry_request,
  input  logic entry_serial,
  input  logic [19:0] entry_raw,
  input  bpos_t entry_stored,
  input  logic [7:0] entry_seq,
  input  logic [7:0] entry_row,
  input  bpos_t serial_start,
  output logic entry_done,
  output logic active,
  output logic waiting,                         // the requested entry lies ahead of the scanner

  output logic entry_valid,
  input  logic entry_ready,
  output entry_t entry
);

  localparam int PW = $clog2(LOG_DEPTH + 1);

  // INPUT REGISTER
  logic ep_seen;
  ep_t ep_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      ep_seen <= 1'b0;
      ep_held <= '0;
    end else begin
      ep_seen <= ep_valid;
      ep_held <= ep;
    end
  end

  // LOG
  // The scanner runs at most one NAL ahead of the parser, because it holds each start record
  // until it is taken, so two logs chosen by the index parity keep the current and the next NAL.
  // Every NAL unit restarts its log when it begins, even without a removed byte, so a log
  // whose index matches never belongs to the NAL unit 256 indices earlier.
  logic [1:0][LOG_DEPTH-1:0][19:0] log_offset;
  logic [1:0][PW-1:0] log_count;
  logic [1:0][7:0] log_index;
  logic [1:0] log_overflow;
  logic [1:0][19:0] overflow_offset;

  logic event_side;
  assign event_side = ep_held.index[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      log_offset <= '0;
      log_count <= '0;
      log_index <= {8'd1, 8'd0};
      log_overflow <= '0;
      overflow_offset <= '0;
    end else if (ep_seen) begin
      if (ep_held.nal_begin) begin
        log_index[event_side] <= ep_held.index;
        log_offset[event_side][0] <= ep_held.raw_offset;
        log_count[event_side] <= PW'(ep_held.removed);
        log_overflow[event_side] <= 1'b0;
      end else if (log_count[event_side] != PW'(LOG_DEPTH)) begin
        log_offset[event_side][log_count[event_side][PW-2:0]] <= ep_held.raw_offset;
        log_count[event_side] <= log_count[event_side] + PW'(1);
      end else if (!log_overflow[event_side]) begin
        log_overflow[event_side] <= 1'b1;
        overflow_offset[event_side] <= ep_held.raw_offset;
      end
    end
  end

  // A log that still holds an older NAL counts as empty.
  logic side;
  logic current_log;
  logic [PW-1:0] current_count;
  logic current_overflow;
  assign side = cur_index[0];
  assign current_log = (log_index[side] == cur_index);
  assign current_count = current_log ? log_count[side] : '0;
  assign current_overflow = current_log && log_overflow[side];
  assign log_overflowed = current_overflow;

  // COUNTING
  // One log entry is compared a cycle. Entries of a slice come in increasing order, so the
  // pointer only moves forward within a NAL.
  typedef enum logic [2:0] {
    IDLE,
    HEADER_SCAN,
    ENTRY_SCAN,
    ENTRY_OUT
  } count_state_t;

  count_state_t state;
  logic [PW-1:0] pointer;
  logic [19:0] current_offset;
  logic [19:0] entry_position;       // entry start in the stored stream
  logic [15:0] passed_distance;
  logic scanner_passed;
  logic below;
  logic [19:0] header_limit;

  assign current_offset = log_offset[side][pointer[PW-2:0]];
  assign header_limit = data_offset + 20'(pointer);
  assign passed_distance = bs_wr_wpos - entry_position[19:4];
  assign scanner_passed = (passed_distance > 16'd1) && !passed_distance[15];
  assign below = (pointer != current_count) && (current_offset < entry_raw);

  assign header_done = (state == HEADER_SCAN) && ((pointer == current_count) || (current_offset > header_limit));
  assign data_raw = header_limit;

  logic entry_final;
  logic entry_to_serial;
  logic serial_latched;
  logic serial;

  assign serial = entry_serial || serial_latched;

  always_comb begin
    entry_final = 1'b0;
    entry_to_serial = 1'b0;
    if (state == ENTRY_SCAN && !below) begin
      if (pointer != current_count) begin
        entry_final = 1'b1;
      end else if (current_overflow) begin
        entry_final = (overflow_offset[side] >= entry_raw);
        entry_to_serial = (overflow_offset[side] < entry_raw);
      end else begin
        entry_final = end_known || scanner_passed;
      end
    end
  end

  assign entry_done = (state == ENTRY_OUT) && (!entry_valid || entry_ready);

  // WAITING FOR THE SCANNER
  // An entry held until the scanner passes it lies at most a word behind the write position,
  // so the row that it ends may read up to a margin behind the scanner.
  logic waiting_now;
  assign waiting_now = (state == ENTRY_SCAN) && !serial && !below && !entry_final && !entry_to_serial;

  always_ff @(posedge clk) begin
    if (rst)
      waiting <= 1'b0;
    else
      waiting <= waiting_now;
  end
  assign active = ep_seen || (state != IDLE) || entry_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      pointer <= '0;
      serial_latched <= 1'b0;
      entry_valid <= 1'b0;
      entry <= '0;
      entry_position <= '0;
    end else begin
      if (entry_valid && entry_ready) begin
        entry_valid <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (header_request) begin
            pointer <= '0;
            serial_latched <= 1'b0;
            state <= HEADER_SCAN;
          end else if (entry_request) begin
            entry_position <= entry_stored - 20'(pointer);
            state <= serial ? ENTRY_OUT : ENTRY_SCAN;
            if (serial) begin
              entry_valid <= 1'b1;
              entry.seq <= entry_seq;
              entry.row <= entry_row;
              entry.serial <= 1'b1;
              entry.start <= serial_start;
            end
          end
        end
        HEADER_SCAN: begin
          if (header_done) begin
            state <= IDLE;
          end else begin
            pointer <= pointer + PW'(1);
          end
        end
        ENTRY_SCAN: begin
          if (serial) begin
            entry_valid <= 1'b1;
            entry.seq <= entry_seq;
            entry.row <= entry_row;
            entry.serial <= 1'b1;
            entry.start <= serial_start;
            state <= ENTRY_OUT;
          end else if (below) begin
            pointer <= pointer + PW'(1);
            entry_position <= entry_position - 20'd1;
          end else if (entry_final || entry_to_serial) begin
            entry_valid <= 1'b1;
            entry.seq <= entry_seq;
            entry.row <= entry_row;
            entry.serial <= entry_to_serial;
            entry.start <= entry_final ? bpos_t'(entry_position) : serial_start;
            serial_latched <= entry_to_serial;
            state <= ENTRY_OUT;
          end
        end
        ENTRY_OUT: begin
          if (!entry_valid || entry_ready) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
