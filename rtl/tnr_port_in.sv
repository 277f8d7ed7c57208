// Reference and current block input ports.
// Both ports frame their blocks by *_last (48 and 12 beats). The descriptor rides with current beat 0 and
// its vector is clamped to -8..8 on the way out. Framing errors and clamped vectors step 2-bit counts.
module tnr_port_in (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_block,
  input  logic         scan_en,

  input  logic [255:0] ref_data,
  input  logic         ref_valid,
  input  logic         ref_last,
  output logic         ref_ready,

  input  logic [255:0] cur_data,
  input  logic [31:0]  cur_desc,
  input  logic         cur_valid,
  input  logic         cur_last,
  output logic         cur_ready,

  output logic         ref_beat_valid,
  output logic [5:0]   ref_beat_index,
  output logic [255:0] ref_beat_data,
  input  logic         ref_beat_accept,

  output logic         cur_beat_valid,
  output logic [3:0]   cur_beat_index,
  output logic [255:0] cur_beat_data,
  output logic [4:0]   cur_beat_mv_x,
  output logic [4:0]   cur_beat_mv_y,
  output logic [7:0]   cur_beat_noise_scale,
  output logic         cur_beat_history_reset,
  output logic         cur_beat_frame_start,
  input  logic         cur_beat_accept,

  output logic [1:0]   ev_ref_err,
  output logic [1:0]   ev_cur_err,
  output logic [1:0]   ev_mv_clamp
);

  localparam int DESC_BITS = 20;

  logic                        ref_error;
  logic                        cur_error;
  logic [255+DESC_BITS:0]      cur_word;
  logic [DESC_BITS-1:0]        desc;
  logic                        clamp_x_low;
  logic                        clamp_x_high;
  logic                        clamp_y_low;
  logic                        clamp_y_high;
  logic                        clamp_event;

  // reference port
  tnr_port_frame #(
    .WIDTH       (256),
    .BEATS       (48),
    .INDEX_WIDTH (6)
  ) u_ref_frame (
    .clk         (clk),
    .rst         (rst),
    .port_block  (port_block),
    .scan_en     (scan_en),
    .pin_data    (ref_data),
    .pin_valid   (ref_valid),
    .pin_last    (ref_last),
    .pin_ready   (ref_ready),
    .beat_valid  (ref_beat_valid),
    .beat_index  (ref_beat_index),
    .beat_data   (ref_beat_data),
    .beat_accept (ref_beat_accept),
    .frame_error (ref_error)
  );

  // current port, descriptor bits beside the data
  tnr_port_frame #(
    .WIDTH       (256 + DESC_BITS),
    .BEATS       (12),
    .INDEX_WIDTH (4)
  ) u_cur_frame (
    .clk         (clk),
    .rst         (rst),
    .port_block  (port_block),
    .scan_en     (scan_en),
    .pin_data    ({cur_desc[DESC_BITS-1:0], cur_data}),
    .pin_valid   (cur_valid),
    .pin_last    (cur_last),
    .pin_ready   (cur_ready),
    .beat_valid  (cur_beat_valid),
    .beat_index  (cur_beat_index),
    .beat_data   (cur_word),
    .beat_accept (cur_beat_accept),
    .frame_error (cur_error)
  );

  assign cur_beat_data = cur_word[255:0];
  assign desc = cur_word[255+DESC_BITS:256];

  // vector clamp
  assign clamp_x_low = desc[4] & (desc[3:0] < 4'd8);
  assign clamp_x_high = ~desc[4] & (desc[3:0] > 4'd8);
  assign clamp_y_low = desc[9] & (desc[8:5] < 4'd8);
  assign clamp_y_high = ~desc[9] & (desc[8:5] > 4'd8);

  always_comb begin
    cur_beat_mv_x = desc[4:0];
    if (clamp_x_low) begin
      cur_beat_mv_x = 5'b11000;
    end else if (clamp_x_high) begin
      cur_beat_mv_x = 5'b01000;
    end

    cur_beat_mv_y = desc[9:5];
    if (clamp_y_low) begin
      cur_beat_mv_y = 5'b11000;
    end else if (clamp_y_high) begin
      cur_beat_mv_y = 5'b01000;
    end
  end

  assign cur_beat_noise_scale = desc[17:10];
  assign cur_beat_history_reset = desc[18];
  assign cur_beat_frame_start = desc[19];

  assign clamp_event = cur_beat_valid & cur_beat_accept & (cur_beat_index == 4'd0)
                     & (clamp_x_low | clamp_x_high | clamp_y_low | clamp_y_high);

  // event counts
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_ref_err <= 2'd0;
      ev_cur_err <= 2'd0;
      ev_mv_clamp <= 2'd0;
    end else begin
      if (ref_error) begin
        ev_ref_err <= ev_ref_err + 2'd1;
      end
      if (cur_error) begin
        ev_cur_err <= ev_cur_err + 2'd1;
      end
      if (clamp_event) begin
        ev_mv_clamp <= ev_mv_clamp + 2'd1;
      end
    end
  end

endmodule
