// AHB-Lite register slave with its core-side registers, counters and request handshake.
module sed_ahb_regs (
  input  logic hclk,
  input  logic ahb_rst,
  input  logic ahb_hresetn,                   // pin, ahead of its synchronizer
  input  logic core_rst_ahb,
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

  input  logic clk,
  input  logic rst,
  output logic cfg_standard,
  output logic cfg_enable,
  output logic map_clear_req,
  input  logic map_clear_busy,
  output logic rate_req_lo,
  input  logic rate_is_lo,
  input  logic rate_busy,
  output logic init_wr_valid,
  output logic [7:0] init_wr_addr,
  output logic [255:0] init_wr_data,
  input  logic init_wr_done,
  output logic map_rd_req,
  output logic [7:0] map_rd_addr,
  input  logic map_rd_valid,
  input  logic [127:0] map_rd_data,
  input  logic core_idle,
  input  logic nal_seen,
  input  logic retire_seen,
  input  logic [23:0] retire_bins,
  input  logic record_sent
);

  // REGISTER WORDS
  // Word index of a byte offset below 0x100 (offset bits 7:2).
  localparam logic [5:0] WORD_ID = 6'h00;
  localparam logic [5:0] WORD_CTRL = 6'h01;
  localparam logic [5:0] WORD_STATUS = 6'h02;
  localparam logic [5:0] WORD_RATE = 6'h03;
  localparam logic [5:0] WORD_NAL_COUNT = 6'h04;
  localparam logic [5:0] WORD_SLICE_COUNT = 6'h05;
  localparam logic [5:0] WORD_RECORD_COUNT = 6'h06;
  localparam logic [5:0] WORD_BIN_COUNT = 6'h07;
  localparam logic [5:0] WORD_CYCLE_COUNT = 6'h08;
  localparam logic [5:0] WORD_INIT_DATA = 6'h10;
  localparam logic [5:0] WORD_INIT_ADDR = 6'h18;
  localparam logic [31:0] ID_VALUE = 32'h5345_4401;
  localparam logic [31:0] STATUS_IN_RESET = 32'h0000_0008;

  // ADDRESS PHASE DECODE
  logic access;
  logic address_in_registers;
  logic address_in_map;
  logic [5:0] address_word;
  logic core_read;
  logic core_write;
  logic size_error;

  assign access = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign address_in_registers = ahb_haddr[15:8] == 8'h00;
  assign address_in_map = ahb_haddr[15:12] == 4'h1;
  assign address_word = ahb_haddr[7:2];
  assign size_error = ahb_hsize != 3'b010;

  always_comb begin
    core_read = address_in_map;
    core_write = 1'b0;
    if (address_in_registers) begin
      case (address_word)
        WORD_CTRL: begin
          core_read = 1'b1;
          core_write = 1'b1;
        end
        WORD_RATE: begin
          core_read = 1'b1;
          core_write = 1'b1;
        end
        WORD_STATUS,
        WORD_NAL_COUNT,
        WORD_SLICE_COUNT,
        WORD_RECORD_COUNT,
        WORD_BIN_COUNT,
        WORD_CYCLE_COUNT: begin
          core_read = 1'b1;
        end
        WORD_INIT_ADDR: begin
          core_write = 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  // DATA PHASE
  typedef enum logic [2:0] {
    BUS_READY,
    BUS_CORE_WAIT,
    BUS_CORE_REQUEST,
    BUS_ERROR_FIRST,
    BUS_ERROR_LAST
  } bus_state_t;

  bus_state_t bus_state;
  logic data_valid;
  logic data_write;
  logic data_core;
  logic data_in_registers;
  logic [10:0] data_address;                 // byte offset bits 12:2
  logic [31:0] core_read_data;
  logic [31:0] init_data [8];
  logic ready_out;
  logic error_out;
  logic data_is_status;

  // CORE HANDSHAKE
  logic request;
  logic request_write;
  logic [10:0] request_address;
  logic [7:0] request_data;                  // CTRL, RATE and INIT_ADDR use bits 7:0
  logic acknowledge;
  logic acknowledge_hclk;
  logic [31:0] response_data;

  sed_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_acknowledge_sync (
    .clk(hclk),
    .rst_n(1'b1),
    .d(acknowledge),
    .q(acknowledge_hclk)
  );

  assign data_is_status = data_in_registers && !data_write && data_address[5:0] == WORD_STATUS;

  always_ff @(posedge hclk) begin
    if (ahb_rst) begin
      bus_state <= BUS_READY;
      data_valid <= 1'b0;
      data_write <= 1'b0;
      data_core <= 1'b0;
      data_in_registers <= 1'b0;
      data_address <= '0;
      ready_out <= 1'b1;
      error_out <= 1'b0;
      request <= 1'b0;
      core_read_data <= '0;
    end else begin
      case (bus_state)
        BUS_READY,
        BUS_ERROR_LAST: begin
          ready_out <= 1'b1;
          error_out <= 1'b0;
          data_valid <= access;
          data_write <= ahb_hwrite;
          data_in_registers <= address_in_registers;
          data_address <= ahb_haddr[12:2];
          data_core <= 1'b0;
          bus_state <= BUS_READY;
          if (access) begin
            if (size_error) begin
              ready_out <= 1'b0;
              error_out <= 1'b1;
              bus_state <= BUS_ERROR_FIRST;
            end else if (ahb_hwrite ? core_write : core_read) begin
              ready_out <= 1'b0;
              data_core <= 1'b1;
              bus_state <= BUS_CORE_WAIT;
            end
          end
        end
        BUS_CORE_WAIT: begin
          if (core_rst_ahb) begin
            if (data_is_status) begin
              core_read_data <= STATUS_IN_RESET;
              ready_out <= 1'b1;
              bus_state <= BUS_READY;
            end else begin
              error_out <= 1'b1;
              bus_state <= BUS_ERROR_FIRST;
            end
          end else if (!acknowledge_hclk) begin
            request <= 1'b1;
            bus_state <= BUS_CORE_REQUEST;
          end
        end
        BUS_CORE_REQUEST: begin
          // An answer that arrives with the core reset still completes, because the access took effect.
          if (acknowledge_hclk) begin
            request <= 1'b0;
            if (!data_write) begin
              core_read_data <= response_data;
            end
            ready_out <= 1'b1;
            bus_state <= BUS_READY;
          end else if (core_rst_ahb) begin
            request <= 1'b0;
            if (data_is_status) begin
              core_read_data <= STATUS_IN_RESET;
              ready_out <= 1'b1;
              bus_state <= BUS_READY;
            end else begin
              error_out <= 1'b1;
              bus_state <= BUS_ERROR_FIRST;
            end
          end
        end
        default: begin
          ready_out <= 1'b1;
          bus_state <= BUS_ERROR_LAST;
        end
      endcase
    end
  end

  // Held request fields have no reset, so an AHB reset never changes them under a running request.
  always_ff @(posedge hclk) begin
    if (bus_state == BUS_CORE_WAIT && !core_rst_ahb && !acknowledge_hclk) begin
      request_write <= data_write;
      request_address <= data_address;
      request_data <= ahb_hwdata[7:0];
    end
  end

  // INIT TABLE STAGING
  // No reset, so a word being written to the table stays intact through an AHB reset.
  always_ff @(posedge hclk) begin
    if (!ahb_rst && bus_state == BUS_READY && data_valid && data_write && data_in_registers
        && data_address[5:3] == WORD_INIT_DATA[5:3]) begin
      init_data[data_address[2:0]] <= ahb_hwdata;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_init_data
    assign init_wr_data[32*i +: 32] = init_data[i];
  end

  // READ DATA
  always_comb begin
    ahb_hrdata = '0;
    if (data_valid && !data_write && bus_state == BUS_READY) begin
      if (data_core) begin
        ahb_hrdata = core_read_data;
      end else if (data_in_registers && data_address[5:0] == WORD_ID) begin
        ahb_hrdata = ID_VALUE;
      end else if (data_in_registers && data_address[5:3] == WORD_INIT_DATA[5:3]) begin
        ahb_hrdata = init_data[data_address[2:0]];
      end
    end
  end

  // The pin gives the reset response from the moment it falls, before its synchronizer
  // reaches the slave. It rises while ready_out and error_out already hold that response, so
  // the pin never changes the ports itself and its path to them is not timed.
  assign ahb_hreadyout = ready_out | ~ahb_hresetn;
  assign ahb_hresp = error_out & ahb_hresetn;

  // CORE SIDE
  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_EXECUTE,
    CORE_INIT_WRITE,
    CORE_MAP_READ,
    CORE_ANSWER
  } core_state_t;

  core_state_t core_state;
  logic request_core;
  logic operation_write;
  logic [10:0] operation_address;
  logic clear_pending;
  logic clear_busy_seen;
  logic clear_status;
  logic idle_seen;
  logic nal_event;
  logic retire_event;
  logic [23:0] retire_event_bins;
  logic record_event;
  logic [31:0] nal_count;
  logic [31:0] slice_count;
  logic [31:0] record_count;
  logic [31:0] bin_count;
  logic [31:0] cycle_count;
  logic [31:0] register_read;
  logic [31:0] map_lane;

  sed_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_request_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(request),
    .q(request_core)
  );

  assign clear_status = clear_pending | clear_busy_seen;

  always_comb begin
    case (operation_address[5:0])
      WORD_CTRL: register_read = {30'd0, cfg_enable, cfg_standard};
      WORD_STATUS: register_read = {27'd0, clear_status, 1'b0, rate_busy | (rate_req_lo != rate_is_lo), rate_is_lo, idle_seen};
      WORD_RATE: register_read = {31'd0, rate_req_lo};
      WORD_NAL_COUNT: register_read = nal_count;
      WORD_SLICE_COUNT: register_read = slice_count;
      WORD_RECORD_COUNT: register_read = record_count;
      WORD_BIN_COUNT: register_read = bin_count;
      WORD_CYCLE_COUNT: register_read = cycle_count;
      default: register_read = '0;
    endcase
  end

  assign map_lane = map_rd_data[32*operation_address[1:0] +: 32];

  always_ff @(posedge clk) begin
    if (rst) begin
      core_state <= CORE_IDLE;
      operation_write <= 1'b0;
      operation_address <= '0;
      acknowledge <= 1'b0;
      cfg_standard <= 1'b0;
      cfg_enable <= 1'b0;
      rate_req_lo <= 1'b0;
      map_clear_req <= 1'b0;
      clear_pending <= 1'b0;
      init_wr_valid <= 1'b0;
      init_wr_addr <= '0;
      map_rd_req <= 1'b0;
      map_rd_addr <= '0;
    end else begin
      map_clear_req <= 1'b0;
      map_rd_req <= 1'b0;
      if (clear_busy_seen) begin
        clear_pending <= 1'b0;
      end
      case (core_state)
        CORE_IDLE: begin
          if (request_core && !acknowledge) begin
            operation_write <= request_write;
            operation_address <= request_address;
            core_state <= CORE_EXECUTE;
          end
        end
        CORE_EXECUTE: begin
          if (operation_write) begin
            core_state <= CORE_ANSWER;
            acknowledge <= 1'b1;
            case (operation_address[5:0])
              WORD_CTRL: begin
                cfg_standard <= request_data[0];
                cfg_enable <= request_data[1];
                if (request_data[2] && !clear_status) begin
                  map_clear_req <= 1'b1;
                  clear_pending <= 1'b1;
                end
              end
              WORD_RATE: begin
                rate_req_lo <= request_data[0];
              end
              WORD_INIT_ADDR: begin
                init_wr_valid <= 1'b1;
                init_wr_addr <= request_data[7:0];
                acknowledge <= 1'b0;
                core_state <= CORE_INIT_WRITE;
              end
              default: begin
              end
            endcase
          end else if (operation_address[10]) begin
            map_rd_req <= 1'b1;
            map_rd_addr <= operation_address[9:2];
            core_state <= CORE_MAP_READ;
          end else begin
            acknowledge <= 1'b1;
            core_state <= CORE_ANSWER;
          end
        end
        CORE_INIT_WRITE: begin
          if (init_wr_done) begin
            init_wr_valid <= 1'b0;
            acknowledge <= 1'b1;
            core_state <= CORE_ANSWER;
          end
        end
        CORE_MAP_READ: begin
          if (map_rd_valid) begin
            acknowledge <= 1'b1;
            core_state <= CORE_ANSWER;
          end
        end
        default: begin
          if (!request_core) begin
            acknowledge <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // Answer data has no reset, so a core reset racing the answer cannot turn it into zero.
  always_ff @(posedge clk) begin
    if (core_state == CORE_EXECUTE && !operation_write && !operation_address[10]) begin
      response_data <= register_read;
    end else if (core_state == CORE_MAP_READ && map_rd_valid) begin
      response_data <= map_lane;
    end
  end

  // EVENT COUNTERS
  // The bin count adds its lower half in the cycle after the retire register and its
  // upper half, with the carry, one cycle later. Reads take the lower half one cycle
  // late, so the two halves always belong to the same retire.
  logic [15:0] bin_low;
  logic [15:0] bin_low_seen;
  logic [15:0] bin_high;
  logic [16:0] bin_low_sum;
  logic bin_carry;
  logic [7:0] bin_upper;
  logic bin_upper_event;

  assign bin_low_sum = {1'b0, bin_low} + {1'b0, retire_event_bins[15:0]};
  assign bin_count = {bin_high, bin_low_seen};

  always_ff @(posedge clk) begin
    if (rst) begin
      idle_seen <= 1'b0;
      clear_busy_seen <= 1'b0;
      nal_event <= 1'b0;
      retire_event <= 1'b0;
      retire_event_bins <= '0;
      record_event <= 1'b0;
      bin_low <= '0;
      bin_low_seen <= '0;
      bin_high <= '0;
      bin_carry <= 1'b0;
      bin_upper <= '0;
      bin_upper_event <= 1'b0;
    end else begin
      idle_seen <= core_idle;
      clear_busy_seen <= map_clear_busy;
      nal_event <= nal_seen;
      retire_event <= retire_seen;
      retire_event_bins <= retire_bins;
      record_event <= record_sent;
      bin_upper_event <= retire_event;
      bin_low_seen <= bin_low;
      if (retire_event) begin
        bin_low <= bin_low_sum[15:0];
        bin_carry <= bin_low_sum[16];
        bin_upper <= retire_event_bins[23:16];
      end
      if (bin_upper_event) begin
        bin_high <= bin_high + {8'd0, bin_upper} + {15'd0, bin_carry};
      end
    end
  end

  // The upper half of a counter steps in the cycle its lower half wraps, on a flag
  // registered one step ahead, so no carry runs through all 32 bits.
  localparam int COUNTERS = 4;

  logic [COUNTERS-1:0] count_event;
  logic [COUNTERS-1:0][31:0] counter;
  logic [COUNTERS-1:0] low_full;

  assign count_event = {cfg_enable & ~idle_seen, record_event, retire_event, nal_event};

  always_ff @(posedge clk) begin
    if (rst) begin
      counter <= '0;
      low_full <= '0;
    end else begin
      for (int k = 0; k < COUNTERS; k++) begin
        if (count_event[k]) begin
          counter[k][15:0] <= counter[k][15:0] + 16'd1;
          if (low_full[k])
            counter[k][31:16] <= counter[k][31:16] + 16'd1;
        end
        low_full[k] <= count_event[k] ? counter[k][15:0] == 16'hFFFE : counter[k][15:0] == 16'hFFFF;
      end
    end
  end

  assign nal_count = counter[0];
  assign slice_count = counter[1];
  assign record_count = counter[2];
  assign cycle_count = counter[3];

endmodule
