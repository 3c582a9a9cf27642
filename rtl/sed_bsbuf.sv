// Bitstream buffer: two SRAM banks of 128-bit words with a round-robin read port.
module sed_bsbuf
  import sed_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic bs_wr_valid,
  output logic bs_wr_ready,
  input  logic [127:0] bs_wr_data,
  output logic [15:0] bs_wr_wpos,
  input  logic [15:0] bs_release_wpos,

  input  logic [NUM_READERS-1:0] rd_req,
  input  logic [NUM_READERS-1:0][15:0] rd_wpos,
  output logic [NUM_READERS-1:0] rd_gnt,
  output logic [NUM_READERS-1:0] rd_valid,
  output logic [127:0] rd_data,

  output logic clk_req
);

  localparam int BUFFER_WORDS = 512;

  // WRITE ACCEPTANCE
  logic [15:0] write_pos;
  logic [9:0] words_held;
  logic space;
  logic write_block;
  logic write_accept;

  assign bs_wr_ready = space & ~write_block;
  assign write_accept = bs_wr_valid & bs_wr_ready;
  assign bs_wr_wpos = write_pos;

  // The write position stays less than 1,024 words ahead of the release position, so ten
  // bits of the difference are exact and the carry from the dispatcher's register is short.
  assign words_held = write_pos[9:0] - bs_release_wpos[9:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pos <= '0;
      space <= 1'b0;
    end else begin
      if (write_accept) begin
        write_pos <= write_pos + 16'd1;
        space <= words_held < 10'(BUFFER_WORDS - 1);
      end else begin
        space <= words_held < 10'(BUFFER_WORDS);
      end
    end
  end

  release_near_write: assert property (@(posedge clk) disable iff (rst)
    write_pos - bs_release_wpos < 16'(2 * BUFFER_WORDS));

  // READ ARBITRATION
  // The grant is registered, so the request and the grant each cross the die in a cycle of
  // their own. A request is masked in the cycle its grant is seen, as the requester has not
  // moved on to its next word yet.
  logic [NUM_READERS-1:0] eligible;
  logic [NUM_READERS-1:0] grant;
  logic [NUM_READERS-1:0] grant_q;
  logic [$clog2(NUM_READERS)-1:0] last_grant;
  logic [$clog2(NUM_READERS)-1:0] grant_index;
  logic grant_any;
  int candidate;

  assign eligible = rd_req & ~grant_q;

  always_comb begin
    grant = '0;
    grant_index = '0;
    grant_any = 1'b0;
    for (int offset = 1; offset <= NUM_READERS; offset++) begin
      candidate = int'(last_grant) + offset;
      if (candidate >= NUM_READERS)
        candidate = candidate - NUM_READERS;
      if (!grant_any && candidate < NUM_READERS && eligible[candidate]) begin
        grant_any = 1'b1;
        grant[candidate] = 1'b1;
        grant_index = candidate[$clog2(NUM_READERS)-1:0];
      end
    end
  end

  logic [8:0] grant_pos;

  always_comb begin
    grant_pos = '0;
    for (int r = 0; r < NUM_READERS; r++) begin
      if (grant[r])
        grant_pos = grant_pos | rd_wpos[r][8:0];
    end
  end

  // A granted read takes its bank in the next cycle, so a write to that bank waits then.
  logic [7:0] read_row;
  logic read_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_grant <= '0;
      grant_q <= '0;
      read_row <= '0;
      read_bank <= 1'b0;
      write_block <= 1'b0;
    end else begin
      grant_q <= grant;
      if (grant_any) begin
        last_grant <= grant_index;
        read_row <= grant_pos[8:1];
        read_bank <= grant_pos[0];
      end
      write_block <= grant_any & (grant_pos[0] == (write_pos[0] ^ write_accept));
    end
  end

  assign rd_gnt = grant_q;

  // A request dropped in its grant cycle is not read, as the requester does not take it.
  logic [NUM_READERS-1:0] read_owner;
  logic read_issue;

  assign read_owner = grant_q & rd_req;
  assign read_issue = |read_owner;

  // BANK INPUT REGISTERS
  logic [1:0] bank_enable;
  logic [1:0] bank_write;
  logic [1:0][7:0] bank_row;
  logic [127:0] bank_wdata;
  logic [1:0][127:0] bank_rdata;

  for (genvar b = 0; b < 2; b++) begin : g_bank_input
    always_ff @(posedge clk) begin
      if (rst) begin
        bank_enable[b] <= 1'b0;
        bank_write[b] <= 1'b0;
        bank_row[b] <= '0;
      end else if (write_accept && write_pos[0] == 1'(b)) begin
        bank_enable[b] <= 1'b1;
        bank_write[b] <= 1'b1;
        bank_row[b] <= write_pos[8:1];
      end else if (read_issue && read_bank == 1'(b)) begin
        bank_enable[b] <= 1'b1;
        bank_write[b] <= 1'b0;
        bank_row[b] <= read_row;
      end else begin
        bank_enable[b] <= 1'b0;
        bank_write[b] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      bank_wdata <= '0;
    else if (write_accept)
      bank_wdata <= bs_wr_data;
  end

  sed_sram_256x128 u_bank0 (
    .clk(clk),
    .enable(bank_enable[0]),
    .write(bank_write[0]),
    .addr(bank_row[0]),
    .wdata(bank_wdata),
    .rdata(bank_rdata[0])
  );

  sed_sram_256x128 u_bank1 (
    .clk(clk),
    .enable(bank_enable[1]),
    .write(bank_write[1]),
    .addr(bank_row[1]),
    .wdata(bank_wdata),
    .rdata(bank_rdata[1])
  );

  // READ PIPELINE
  // Stages after the grant: bank input register, macro access, read data register, bus register.
  logic [NUM_READERS-1:0] request_owner;
  logic request_bank;
  logic [NUM_READERS-1:0] access_owner;
  logic access_bank;
  logic [NUM_READERS-1:0] data_owner;
  logic [127:0] data_word;
  logic [NUM_READERS-1:0] bus_owner;
  logic [127:0] bus_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_owner <= '0;
      request_bank <= 1'b0;
      access_owner <= '0;
      access_bank <= 1'b0;
      data_owner <= '0;
      data_word <= '0;
      bus_owner <= '0;
      bus_word <= '0;
    end else begin
      request_owner <= read_owner;
      request_bank <= read_bank;
      access_owner <= request_owner;
      access_bank <= request_bank;
      data_owner <= access_owner;
      if (|access_owner)
        data_word <= bank_rdata[access_bank];
      bus_owner <= data_owner;
      if (|data_owner)
        bus_word <= data_word;
    end
  end

  assign rd_valid = bus_owner;
  assign rd_data = bus_word;

  // CLOCK REQUEST
  assign clk_req = bs_wr_valid | (|rd_req) | (|grant_q) | (|bank_enable) | (|request_owner) | (|access_owner) | (|data_owner) | (|bus_owner);

endmodule
