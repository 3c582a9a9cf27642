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

  // CHECKED ELEMENTS
  localparam logic [7:0] ID_REF_IDX_AVC = 8'd6;
  localparam logic [7:0] ID_MVD_X_AVC = 8'd7;
  localparam logic [7:0] ID_MVD_Y_AVC = 8'd8;
  localparam logic [7:0] ID_QP_DELTA_AVC = 8'd10;
  localparam logic [7:0] ID_SLICE_END_AVC = 8'd15;
  localparam logic [7:0] ID_SLICE_END_HEVC = 8'd20;
  localparam logic [7:0] ID_QP_DELTA_HEVC = 8'd39;

  // JOB PARAMETERS
  logic [7:0] seq_q;
  logic [7:0] pic_num_q;
  logic standard_q;
  logic [15:0] picture_units_q;
  logic [15:0] last_unit;
  logic [4:0] max_ref_q;                        // num_ref_idx_l0_active_minus1
  logic signed [15:0] qp_low_q;
  logic signed [15:0] qp_high_q;
  logic reported_q;

  // HEVC QP delta bound is 26 + QpBdOffsetY / 2 below and 25 + QpBdOffsetY / 2 above.
  logic [5:0] qp_extra;

  assign qp_extra = 6'(launch.desc.bit_depth_luma) * 6'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_q <= '0;
      pic_num_q <= '0;
      standard_q <= 1'b0;
      picture_units_q <= '0;
      max_ref_q <= '0;
      qp_low_q <= '0;
      qp_high_q <= '0;
    end else if (launch_valid) begin
      seq_q <= launch.desc.seq;
      pic_num_q <= launch.desc.pic_num;
      standard_q <= launch.desc.standard;
      picture_units_q <= launch.desc.pic_width * launch.desc.pic_height;
      max_ref_q <= launch.desc.num_ref_l0;
      qp_low_q <= launch.desc.standard ? -16'sd26 - 16'(qp_extra) : -16'sd26;
      qp_high_q <= launch.desc.standard ? 16'sd25 + 16'(qp_extra) : 16'sd25;
    end
  end

  // The last address comes from the registered product, so the multiply and the decrement
  // are not in one cycle.
  assign last_unit = picture_units_q - 16'd1;

  // LIMITS
  logic signed [15:0] value;
  logic address_out;
  logic value_out;
  logic element_fail;

  assign value = elem.value;
  assign address_out = elem.addr >= picture_units_q;

  always_comb begin
    case (elem.id)
      ID_REF_IDX_AVC: value_out = elem.value > 16'(max_ref_q);
      ID_MVD_X_AVC: value_out = (value < -16'sd16384) || (value > 16'sd16383);
      ID_MVD_Y_AVC: value_out = (value < -16'sd4096) || (value > 16'sd4095);
      ID_QP_DELTA_AVC: value_out = (value < qp_low_q) || (value > qp_high_q);
      ID_QP_DELTA_HEVC: value_out = (value < qp_low_q) || (value > qp_high_q);
      ID_SLICE_END_AVC: value_out = (elem.value == 16'd0) && (elem.addr == last_unit);
      ID_SLICE_END_HEVC: value_out = (elem.value == 16'd0) && (elem.addr == last_unit);
      default: value_out = 1'b0;
    endcase
  end

  assign element_fail = elem_valid && (address_out || value_out);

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
