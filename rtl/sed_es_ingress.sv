// Stream input port and the asynchronous FIFO that carries its words to the core clock.
module sed_es_ingress
  import sed_pkg::*;
(
  input  logic es_clk,
  input  logic es_rst,
  input  logic es_rst_n,                      // pin, ahead of its synchronizer
  input  logic [31:0] es_tdata,
  input  logic [3:0] es_tkeep,
  input  logic es_tlast,
  input  logic es_tvalid,
  output logic es_tready,

  input  logic clk,
  input  logic rst,
  output logic fifo_valid,
  input  logic fifo_ready,
  output es_word_t fifo_word,
  output logic fifo_empty
);

  localparam int DEPTH = 16;

  // WRITE SIDE
  es_word_t storage [DEPTH];
  logic [4:0] write_bin;
  logic [4:0] write_gray;
  logic [4:0] write_bin_next;
  logic [1:0] reset_age;
  logic write_alive;
  logic [4:0] read_gray_es;
  logic full;
  logic write_ready;
  logic push;
  logic [4:0] read_bin;
  logic [4:0] read_gray;

  // A reset first drops write_alive and clears the pointer two es_clk edges later. The core
  // side sees write_alive fall before it can see the pointer jump, as long as two es_clk
  // periods exceed two core periods, so it never reads a stale word.
  always_ff @(posedge es_clk) begin
    if (es_rst) begin
      reset_age <= {reset_age[0], 1'b1};
      write_alive <= 1'b0;
    end else begin
      reset_age <= 2'b00;
      write_alive <= 1'b1;
    end
  end

  assign full = write_gray == {~read_gray_es[4:3], read_gray_es[2:0]};
  assign write_ready = write_alive & ~full;

  // The pin holds es_tready low from the moment it falls, before its synchronizer reaches
  // write_alive. It rises while write_alive is still low, so the pin never raises es_tready
  // and its path to the port is not timed.
  assign es_tready = es_rst_n & write_ready;

  // A push takes the registered ready alone, so the pin's asynchronous fall reaches no
  // register. A source in reset drives es_tvalid low, so no word is pushed meanwhile.
  assign push = es_tvalid & write_ready;
  assign write_bin_next = write_bin + 5'd1;

  always_ff @(posedge es_clk) begin
    if (es_rst && reset_age[1]) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_storage
    always_ff @(posedge es_clk) begin
      if (es_rst && reset_age[1])
        storage[i] <= '0;
      else if (push && write_bin[3:0] == 4'(i))
        storage[i] <= {es_tlast, es_tkeep, es_tdata};
    end
  end

  sed_sync #(.WIDTH(5)) u_sync_read_pointer (
    .clk(es_clk),
    .rst_n(~es_rst),
    .d(read_gray),
    .q(read_gray_es)
  );

  // READ SIDE
  logic [4:0] read_bin_next;
  logic [4:0] write_gray_core;
  logic write_alive_core;
  logic marker_pending;
  logic marker_held;
  logic output_valid;
  es_word_t output_word;
  logic words_waiting;
  logic pop;

  sed_sync #(.WIDTH(5)) u_sync_write_pointer (
    .clk(clk),
    .rst_n(~rst),
    .d(write_gray),
    .q(write_gray_core)
  );

  sed_sync #(.WIDTH(1)) u_sync_write_alive (
    .clk(clk),
    .rst_n(~rst),
    .d(write_alive),
    .q(write_alive_core)
  );

  assign words_waiting = read_gray != write_gray_core;
  assign pop = write_alive_core & words_waiting & ~marker_pending & (~output_valid | fifo_ready);
  assign read_bin_next = read_bin + 5'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_bin <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  // Every read-side reset is followed by one end marker (keep 0, last 1), so a NAL cut
  // off by a stream reset ends at the last word the scanner took.
  always_ff @(posedge clk) begin
    if (rst) begin
      marker_pending <= 1'b1;
      marker_held <= 1'b0;
      output_valid <= 1'b0;
      output_word <= '0;
    end else if (marker_pending) begin
      marker_pending <= 1'b0;
      marker_held <= 1'b1;
      output_valid <= 1'b1;
      output_word <= '{last: 1'b1, keep: 4'b0000, data: 32'd0};
    end else if (pop) begin
      marker_held <= 1'b0;
      output_valid <= 1'b1;
      output_word <= storage[read_bin[3:0]];
    end else if (fifo_ready) begin
      marker_held <= 1'b0;
      output_valid <= 1'b0;
    end
  end

  assign fifo_valid = output_valid & ~rst;
  assign fifo_word = output_word;
  assign fifo_empty = (~output_valid | marker_held) & ~words_waiting;

endmodule
