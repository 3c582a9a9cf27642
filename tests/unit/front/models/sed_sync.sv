// Synchronizer model whose first stage takes a bit that just changed one cycle late at random.
module sed_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] previous;

  // Metastability stand-in, for simulation only
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= RESET_VALUE;
      previous <= RESET_VALUE;
      q <= RESET_VALUE;
    end else begin
      for (int i = 0; i < WIDTH; i++) begin
        if (d[i] == previous[i] || $urandom % 2 == 0)
          stage1[i] <= d[i];
      end
      previous <= d;
      q <= stage1;
    end
  end

endmodule
