// Context initialization table: AHB-written (m, n) pairs streamed to the engines as context states.
module sed_ctx_init_table
  import sed_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic init_wr_valid,
  input  logic [7:0] init_wr_addr,
  input  logic [255:0] init_wr_data,
  output logic init_wr_done,

  input  logic [NUM_ENGINES-1:0] init_req,
  input  init_req_t [NUM_ENGINES-1:0] init_req_info,
  output logic [NUM_ENGINES-1:0] init_gnt,
  output logic init_valid,
  output logic [2:0] init_engine,
  output logic [6:0] init_word,
  output logic [62:0] init_data,
  output logic init_last,

  output logic clk_req
);

  localparam int ENGINE_BITS = $clog2(NUM_ENGINES);
  localparam int PAIRS = 16;
  localparam int SLOTS = 9;

  // One token a cycle runs down the pipeline. A fetch token carries a table word into the
  // window, an output token sends one context word from the window.
  typedef struct packed {
    logic fetch;
    logic zero;
    logic emit;
    logic [2:0] engine;
    logic [6:0] word;
    logic [3:0] offset;
    logic last;
    logic [5:0] qp;
  } token_t;

  typedef struct packed {
    logic emit;
    logic [2:0] engine;
    logic [6:0] word;
    logic [3:0] offset;
    logic last;
  } emit_token_t;

  // STREAM SEQUENCER
  logic active;
  logic [1:0] prefill;
  logic [ENGINE_BITS-1:0] stream_engine;
  logic [1:0] stream_set;
  logic [5:0] stream_qp;
  logic [6:0] stream_last_word;
  logic [6:0] word_count;
  logic [3:0] offset;
  logic [6:0] table_word;
  logic shift_next;
  logic [4:0] offset_sum;
  token_t issue;
  logic write_pending;
  logic write_issue;
  logic grant_issue;
  logic request_found;
  int candidate;
  logic [ENGINE_BITS-1:0] grant_engine;
  logic [ENGINE_BITS-1:0] last_engine;
  logic [5:0] request_qp;

  assign write_pending = init_wr_valid & ~init_wr_done;
  assign offset_sum = {1'b0, offset} + 5'd9;

  // Round-robin grant, taken only between streams and after any waiting table write
  always_comb begin
    request_found = 1'b0;
    grant_engine = '0;
    for (int step = 1; step <= NUM_ENGINES; step++) begin
      candidate = int'(last_engine) + step;
      if (candidate >= NUM_ENGINES)
        candidate = candidate - NUM_ENGINES;
      if (!request_found && candidate < NUM_ENGINES && init_req[candidate]) begin
        request_found = 1'b1;
        grant_engine = ENGINE_BITS'(candidate);
      end
    end
  end

  assign grant_issue = request_found & ~active & ~write_pending;

  assign request_qp = init_req_info[grant_engine].qp > 6'd51 ? 6'd51 : init_req_info[grant_engine].qp;

  always_comb begin
    issue = '0;
    issue.engine = 3'(stream_engine);
    issue.word = word_count;
    issue.offset = offset;
    issue.qp = stream_qp;
    issue.last = word_count == stream_last_word;
    issue.zero = table_word[6];
    if (active) begin
      if (prefill != 2'd0) begin
        issue.fetch = 1'b1;
      end else begin
        issue.fetch = shift_next;
        issue.emit = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      prefill <= '0;
      stream_engine <= '0;
      stream_set <= '0;
      stream_qp <= '0;
      stream_last_word <= '0;
      word_count <= '0;
      offset <= '0;
      table_word <= '0;
      shift_next <= 1'b0;
      last_engine <= '0;
      init_gnt <= '0;
    end else begin
      init_gnt <= '0;
      if (grant_issue) begin
        active <= 1'b1;
        prefill <= 2'd2;
        stream_engine <= grant_engine;
        stream_set <= init_req_info[grant_engine].set;
        stream_qp <= request_qp;
        stream_last_word <= init_req_info[grant_engine].words - 7'd1;
        word_count <= '0;
        offset <= '0;
        table_word <= '0;
        shift_next <= 1'b0;
        last_engine <= grant_engine;
        init_gnt[grant_engine] <= 1'b1;
      end else if (active) begin
        if (issue.fetch)
          table_word <= table_word + 7'd1;
        if (prefill != 2'd0) begin
          prefill <= prefill - 2'd1;
        end else begin
          word_count <= word_count + 7'd1;
          offset <= offset_sum[3:0];
          shift_next <= offset_sum[4];
          if (issue.last)
            active <= 1'b0;
        end
      end
    end
  end

  // TABLE PORT REGISTERS
  // One 256-bit register holds both the word to be written and the word read, so a
  // write waits until no fetched word is still on its way into the products.
  logic ram_enable;
  logic ram_write;
  logic [7:0] ram_addr;
  logic [255:0] ram_rdata;
  logic [255:0] pair_data;
  token_t token_access;
  token_t token_data;

  assign write_issue = ~active & write_pending & ~token_access.fetch & ~token_data.fetch;

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      ram_addr <= '0;
      init_wr_done <= 1'b0;
    end else begin
      init_wr_done <= write_issue;
      ram_enable <= write_issue | (issue.fetch & ~issue.zero);
      ram_write <= write_issue;
      if (write_issue) begin
        ram_addr <= init_wr_addr;
      end else if (issue.fetch) begin
        ram_addr <= {stream_set, table_word[5:0]};
      end
    end
  end

  sed_sram_256x256 u_ram (
    .clk(clk),
    .enable(ram_enable),
    .write(ram_write),
    .addr(ram_addr),
    .wdata(pair_data),
    .rdata(ram_rdata)
  );

  // TOKEN PIPELINE
  // Stages: table input register, table access, read data register, product register,
  // window, output register.
  token_t token_product;
  logic window_fetch;
  emit_token_t token_window;
  logic signed [PAIRS-1:0][10:0] pre_state;
  logic [2*PAIRS-1:0][6:0] window;

  always_ff @(posedge clk) begin
    if (rst) begin
      token_access <= '0;
      token_data <= '0;
      token_product <= '0;
      window_fetch <= 1'b0;
      token_window <= '0;
    end else begin
      token_access <= issue;
      token_data <= token_access;
      token_product <= token_data;
      window_fetch <= token_product.fetch;
      token_window <= '{emit: token_product.emit, engine: token_product.engine, word: token_product.word,
                        offset: token_product.offset, last: token_product.last};
    end
  end

  // Words past the table's 1,024 contexts get m = n = 0.
  always_ff @(posedge clk) begin
    if (rst)
      pair_data <= '0;
    else if (write_issue)
      pair_data <= init_wr_data;
    else if (token_data.fetch)
      pair_data <= token_data.zero ? '0 : ram_rdata;
  end

  // PRODUCTS
  for (genvar j = 0; j < PAIRS; j++) begin : g_pair
    logic signed [7:0] slope;
    logic signed [7:0] intercept;
    logic signed [14:0] product;

    assign slope = pair_data[16*j+15 -: 8];
    assign intercept = pair_data[16*j+7 -: 8];
    assign product = slope * $signed({1'b0, token_product.qp});

    always_ff @(posedge clk) begin
      if (rst)
        pre_state[j] <= '0;
      else if (token_product.fetch)
        pre_state[j] <= 11'(product >>> 4) + 11'(intercept);
    end
  end

  // WINDOW
  function automatic logic [6:0] context_state(input logic signed [10:0] value);
    logic [6:0] clipped;
    if (value < 11'sd1)
      clipped = 7'd1;
    else if (value > 11'sd126)
      clipped = 7'd126;
    else
      clipped = value[6:0];
    if (clipped > 7'd63)
      return {1'b1, 6'(clipped - 7'd64)};
    else
      return {1'b0, 6'(7'd63 - clipped)};
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      window <= '0;
    end else if (window_fetch) begin
      window[PAIRS-1:0] <= window[2*PAIRS-1:PAIRS];
      for (int j = 0; j < PAIRS; j++)
        window[PAIRS+j] <= context_state(pre_state[j]);
    end
  end

  // OUTPUT REGISTER
  emit_token_t token_output;
  logic [SLOTS-1:0][6:0] selected;

  always_ff @(posedge clk) begin
    if (rst)
      token_output <= '0;
    else
      token_output <= token_window;
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++)
      selected[s] = window[int'(token_output.offset) + s];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      init_valid <= 1'b0;
      init_engine <= '0;
      init_word <= '0;
      init_data <= '0;
      init_last <= 1'b0;
    end else begin
      init_valid <= token_output.emit;
      init_last <= token_output.emit & token_output.last;
      if (token_output.emit) begin
        init_engine <= token_output.engine;
        init_word <= token_output.word;
        init_data <= selected;
      end
    end
  end

  // CLOCK REQUEST
  assign clk_req = active | init_wr_valid | (|init_req) | (|init_gnt) | ram_enable | token_access.fetch | token_access.emit | token_data.fetch | token_data.emit | token_product.fetch | token_product.emit | window_fetch | token_window.emit | token_output.emit | init_valid;

endmodule
