// Range lane of one engine: tests parsed elements and forms the engine's damage record.
module sed_range_check
  import sed_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [2:0] lane_id,
  input  logic launch_valid,
  input  launch_t launch,
  input  logic elem_valid,
  input  elem_t elem,
  input  logic err_valid,
  input  logic [3:0] err_cause,
  input  logic [7:0] err_id,
  input  logic [15:0] err_addr,
  output logic rec_valid,
  output record_t rec,
  output logic range_fail,
  output logic [15:0] range_fail_addr
);

  // JOB PARAMETERS
  logic [7:0] seq_q;
  logic [7:0] pic_num_q;
  logic standard_q;
  logic [15:0] picture_units_q;
  logic reported_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_q <= '0;
      pic_num_q <= '0;
      standard_q <= 1'b0;
      picture_units_q <= '0;
    end else if (launch_valid) begin
      seq_q <= launch.desc.seq;
      pic_num_q <= launch.desc.pic_num;
      standard_q <= launch.desc.standard;
      picture_units_q <= launch.desc.pic_width * launch.desc.pic_height;
    end
  end

  // LIMITS
  logic address_out;
  logic element_fail;

  assign address_out = elem.addr >= picture_units_q;
  assign element_fail = elem_valid && address_out;

  // RECORD
  // The engine stops on range_fail, one cycle after the element was registered.
  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid <= 1'b0;
      rec <= '0;
      reported_q <= 1'b0;
      range_fail <= 1'b0;
      range_fail_addr <= '0;
    end else begin
      rec_valid <= 1'b0;
      range_fail <= element_fail && !reported_q && !launch_valid;
      range_fail_addr <= elem.addr;
      if (launch_valid)
        reported_q <= 1'b0;
      else if ((element_fail || err_valid) && !reported_q) begin
        reported_q <= 1'b1;
        rec_valid <= 1'b1;
        rec.source <= lane_id;
        rec.standard <= standard_q;
        rec.pic_num <= pic_num_q;
        rec.seq <= seq_q;
        if (element_fail) begin
          rec.cause <= CAUSE_RANGE;
          rec.first_addr <= elem.addr;
          rec.last_addr <= elem.addr;
          rec.element <= elem.id;
        end else begin
          rec.cause <= err_cause;
          rec.first_addr <= err_addr;
          rec.last_addr <= err_addr;
          rec.element <= err_id;
        end
      end
    end
  end

endmodule
