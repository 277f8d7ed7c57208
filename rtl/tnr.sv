// Temporal noise reducer top level
module tnr (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  input  logic [255:0] ref_data,
  input  logic         ref_valid,
  input  logic         ref_last,
  output logic         ref_ready,

  input  logic [255:0] cur_data,
  input  logic [31:0]  cur_desc,
  input  logic         cur_valid,
  input  logic         cur_last,
  output logic         cur_ready,

  output logic [255:0] out_data,
  output logic         out_valid,
  output logic         out_last,
  input  logic         out_ready,

  input  logic [11:0]  axi_awaddr,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [11:0]  axi_araddr,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int N = tnr_pkg::SAD_N;

  // resets
  logic core_rst;
  logic core_port_block;
  logic cfg_rst;
  logic cfg_port_block;

  tnr_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n_in   (core_rst_n),
    .scan_mode  (scan_mode),
    .port_block (core_port_block),
    .rst        (core_rst)
  );

  tnr_reset_sync u_cfg_reset (
    .clk        (cfg_clk),
    .rst_n_in   (cfg_rst_n),
    .scan_mode  (scan_mode),
    .port_block (cfg_port_block),
    .rst        (cfg_rst)
  );

  // port beats
  logic         ref_beat_valid;
  logic [5:0]   ref_beat_index;
  logic [255:0] ref_beat_data;
  logic         ref_beat_accept;
  logic         cur_beat_valid;
  logic [3:0]   cur_beat_index;
  logic [255:0] cur_beat_data;
  logic [4:0]   cur_beat_mv_x;
  logic [4:0]   cur_beat_mv_y;
  logic [7:0]   cur_beat_noise_scale;
  logic         cur_beat_history_reset;
  logic         cur_beat_frame_start;
  logic         cur_beat_accept;

  // events to the register file
  logic [1:0] ev_ref_err;
  logic [1:0] ev_cur_err;
  logic [1:0] ev_mv_clamp;
  logic [1:0] ev_blocks;
  logic [1:0] ev_out_stall;

  tnr_port_in u_port_in (
    .clk                    (core_clk),
    .rst                    (core_rst),
    .port_block             (core_port_block),
    .scan_en                (scan_en),
    .ref_data               (ref_data),
    .ref_valid              (ref_valid),
    .ref_last               (ref_last),
    .ref_ready              (ref_ready),
    .cur_data               (cur_data),
    .cur_desc               (cur_desc),
    .cur_valid              (cur_valid),
    .cur_last               (cur_last),
    .cur_ready              (cur_ready),
    .ref_beat_valid         (ref_beat_valid),
    .ref_beat_index         (ref_beat_index),
    .ref_beat_data          (ref_beat_data),
    .ref_beat_accept        (ref_beat_accept),
    .cur_beat_valid         (cur_beat_valid),
    .cur_beat_index         (cur_beat_index),
    .cur_beat_data          (cur_beat_data),
    .cur_beat_mv_x          (cur_beat_mv_x),
    .cur_beat_mv_y          (cur_beat_mv_y),
    .cur_beat_noise_scale   (cur_beat_noise_scale),
    .cur_beat_history_reset (cur_beat_history_reset),
    .cur_beat_frame_start   (cur_beat_frame_start),
    .cur_beat_accept        (cur_beat_accept),
    .ev_ref_err             (ev_ref_err),
    .ev_cur_err             (ev_cur_err),
    .ev_mv_clamp            (ev_mv_clamp)
  );

  // buffers and row loads
  logic         advance;
  logic         last_row;
  logic         loads_done;
  logic [4:0]   load_mv_x;
  logic [4:0]   load_mv_y;
  logic [7:0]   load_noise_scale;
  logic         load_history_reset;
  logic         load_frame_start;
  logic [255:0] read_vector;
  logic [127:0] read_zero_even;
  logic [127:0] read_zero_odd;
  logic [255:0] read_chroma;
  logic [255:0] read_cur;
  logic         even_load_valid;
  logic         even_load_vector;
  logic [2:0]   even_load_slots;
  logic         odd_load_valid;
  logic         odd_load_vector;
  logic [2:0]   odd_load_slots;
  logic         cur_load_valid;
  logic         cur_load_chroma;
  logic         cur_load_high;
  logic [2:0]   cur_load_slots;
  logic         chroma_load_valid;
  logic         chroma_load_vector;
  logic [1:0]   chroma_load_slots;
  logic [16:0]  shift_luma;
  logic [8:0]   shift_chroma;

  tnr_buffers u_buffers (
    .clk                    (core_clk),
    .rst                    (core_rst),
    .scan_en                (scan_en),
    .ref_beat_valid         (ref_beat_valid),
    .ref_beat_index         (ref_beat_index),
    .ref_beat_data          (ref_beat_data),
    .ref_beat_accept        (ref_beat_accept),
    .cur_beat_valid         (cur_beat_valid),
    .cur_beat_index         (cur_beat_index),
    .cur_beat_data          (cur_beat_data),
    .cur_beat_mv_x          (cur_beat_mv_x),
    .cur_beat_mv_y          (cur_beat_mv_y),
    .cur_beat_noise_scale   (cur_beat_noise_scale),
    .cur_beat_history_reset (cur_beat_history_reset),
    .cur_beat_frame_start   (cur_beat_frame_start),
    .cur_beat_accept        (cur_beat_accept),
    .advance                (advance),
    .loads_done             (loads_done),
    .load_mv_x              (load_mv_x),
    .load_mv_y              (load_mv_y),
    .load_noise_scale       (load_noise_scale),
    .load_history_reset     (load_history_reset),
    .load_frame_start       (load_frame_start),
    .read_vector            (read_vector),
    .read_zero_even         (read_zero_even),
    .read_zero_odd          (read_zero_odd),
    .read_chroma            (read_chroma),
    .read_cur               (read_cur),
    .even_load_valid        (even_load_valid),
    .even_load_vector       (even_load_vector),
    .even_load_slots        (even_load_slots),
    .odd_load_valid         (odd_load_valid),
    .odd_load_vector        (odd_load_vector),
    .odd_load_slots         (odd_load_slots),
    .cur_load_valid         (cur_load_valid),
    .cur_load_chroma        (cur_load_chroma),
    .cur_load_high          (cur_load_high),
    .cur_load_slots         (cur_load_slots),
    .chroma_load_valid      (chroma_load_valid),
    .chroma_load_vector     (chroma_load_vector),
    .chroma_load_slots      (chroma_load_slots),
    .shift_luma             (shift_luma),
    .shift_chroma           (shift_chroma)
  );

  // row registers
  logic [N*128-1:0] luma_cur;
  logic [N*128-1:0] luma_zero;
  logic [N*128-1:0] luma_vec;
  logic [127:0]     chroma_cur;
  logic [127:0]     chroma_zero;
  logic [287:0]     chroma_vec;

  logic       issue_valid;
  logic [2:0] issue_row;
  logic [2:0] issue_col;
  logic       issue_first;
  logic       issue_last;
  logic [4:0] issue_mv_x;
  logic [4:0] issue_mv_y;
  logic [7:0] issue_noise_scale;
  logic       issue_history_reset;

  tnr_rows u_rows (
    .clk                (core_clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .read_vector        (read_vector),
    .read_zero_even     (read_zero_even),
    .read_zero_odd      (read_zero_odd),
    .read_chroma        (read_chroma),
    .read_cur           (read_cur),
    .even_load_valid    (even_load_valid),
    .even_load_vector   (even_load_vector),
    .even_load_slots    (even_load_slots),
    .odd_load_valid     (odd_load_valid),
    .odd_load_vector    (odd_load_vector),
    .odd_load_slots     (odd_load_slots),
    .cur_load_valid     (cur_load_valid),
    .cur_load_chroma    (cur_load_chroma),
    .cur_load_high      (cur_load_high),
    .cur_load_slots     (cur_load_slots),
    .chroma_load_valid  (chroma_load_valid),
    .chroma_load_vector (chroma_load_vector),
    .chroma_load_slots  (chroma_load_slots),
    .shift_luma         (shift_luma),
    .shift_chroma       (shift_chroma),
    .advance            (advance),
    .last_row           (last_row),
    .issue_valid        (issue_valid),
    .luma_cur           (luma_cur),
    .luma_zero          (luma_zero),
    .luma_vec           (luma_vec),
    .chroma_cur         (chroma_cur),
    .chroma_zero        (chroma_zero),
    .chroma_vec         (chroma_vec)
  );

  // quad sequencer and table take
  logic         pack_credit_return;
  logic [127:0] stage_curve;
  logic [111:0] stage_alpha;
  logic [7:0]   stage_gain_cb;
  logic [7:0]   stage_gain_cr;
  logic         commit_pending;
  logic         commit_frame_sync;
  logic         commit_toggle;
  logic [127:0] table_curve;
  logic [111:0] table_alpha;
  logic [7:0]   table_gain_cb;
  logic [7:0]   table_gain_cr;

  tnr_seq #(
    .PACK_ROW_CREDITS (3)
  ) u_seq (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .scan_en             (scan_en),
    .loads_done          (loads_done),
    .load_mv_x           (load_mv_x),
    .load_mv_y           (load_mv_y),
    .load_noise_scale    (load_noise_scale),
    .load_history_reset  (load_history_reset),
    .load_frame_start    (load_frame_start),
    .advance             (advance),
    .last_row            (last_row),
    .issue_valid         (issue_valid),
    .issue_row           (issue_row),
    .issue_col           (issue_col),
    .issue_first         (issue_first),
    .issue_last          (issue_last),
    .issue_mv_x          (issue_mv_x),
    .issue_mv_y          (issue_mv_y),
    .issue_noise_scale   (issue_noise_scale),
    .issue_history_reset (issue_history_reset),
    .pack_credit_return  (pack_credit_return),
    .stage_curve         (stage_curve),
    .stage_alpha         (stage_alpha),
    .stage_gain_cb       (stage_gain_cb),
    .stage_gain_cr       (stage_gain_cr),
    .commit_pending      (commit_pending),
    .commit_frame_sync   (commit_frame_sync),
    .commit_toggle       (commit_toggle),
    .table_curve         (table_curve),
    .table_alpha         (table_alpha),
    .table_gain_cb       (table_gain_cb),
    .table_gain_cr       (table_gain_cr)
  );

  // patch select
  logic             select_valid;
  logic             select_first;
  logic [2:0]       select_row;
  logic [2:0]       select_col;
  logic [4:0]       select_mv_x;
  logic [4:0]       select_mv_y;
  logic [7:0]       select_noise_scale;
  logic             select_history_reset;
  logic [N*N*8-1:0] patch_cur;
  logic [N*N*8-1:0] patch_zero;
  logic [N*N*8-1:0] patch_vec;
  logic [15:0]      pair_cur;
  logic [15:0]      pair_zero;
  logic [63:0]      pair_vec;

  tnr_select u_select (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .scan_en              (scan_en),
    .issue_valid          (issue_valid),
    .issue_first          (issue_first),
    .issue_row            (issue_row),
    .issue_col            (issue_col),
    .issue_mv_x           (issue_mv_x),
    .issue_mv_y           (issue_mv_y),
    .issue_noise_scale    (issue_noise_scale),
    .issue_history_reset  (issue_history_reset),
    .luma_cur             (luma_cur),
    .luma_zero            (luma_zero),
    .luma_vec             (luma_vec),
    .chroma_cur           (chroma_cur),
    .chroma_zero          (chroma_zero),
    .chroma_vec           (chroma_vec),
    .select_valid         (select_valid),
    .select_first         (select_first),
    .select_row           (select_row),
    .select_col           (select_col),
    .select_mv_x          (select_mv_x),
    .select_mv_y          (select_mv_y),
    .select_noise_scale   (select_noise_scale),
    .select_history_reset (select_history_reset),
    .patch_cur            (patch_cur),
    .patch_zero           (patch_zero),
    .patch_vec            (patch_vec),
    .pair_cur             (pair_cur),
    .pair_zero            (pair_zero),
    .pair_vec             (pair_vec)
  );

  // SAD and decision
  logic              sum_valid;
  logic [3:0]        sum_brightness;
  logic [7:0]        sum_noise_scale;
  logic              sad_valid;
  logic              sad_first;
  logic [2:0]        sad_row;
  logic [2:0]        sad_col;
  logic              sad_history_reset;
  logic [11:0]       sad_value;
  logic              sad_use_vec;
  logic signed [10:0] sad_change_zero;
  logic signed [10:0] sad_change_vec;
  logic [31:0]       sad_quad_cur;
  logic [31:0]       sad_quad_zero;
  logic [31:0]       sad_quad_vec;

  tnr_sad u_sad (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .scan_en              (scan_en),
    .select_valid         (select_valid),
    .select_first         (select_first),
    .select_row           (select_row),
    .select_col           (select_col),
    .select_noise_scale   (select_noise_scale),
    .select_history_reset (select_history_reset),
    .patch_cur            (patch_cur),
    .patch_zero           (patch_zero),
    .patch_vec            (patch_vec),
    .sum_valid            (sum_valid),
    .sum_brightness       (sum_brightness),
    .sum_noise_scale      (sum_noise_scale),
    .sad_valid            (sad_valid),
    .sad_first            (sad_first),
    .sad_row              (sad_row),
    .sad_col              (sad_col),
    .sad_history_reset    (sad_history_reset),
    .sad_value            (sad_value),
    .sad_use_vec          (sad_use_vec),
    .sad_change_zero      (sad_change_zero),
    .sad_change_vec       (sad_change_vec),
    .sad_quad_cur         (sad_quad_cur),
    .sad_quad_zero        (sad_quad_zero),
    .sad_quad_vec         (sad_quad_vec)
  );

  // alpha
  logic [6:0] alpha_luma;
  logic [6:0] alpha_chroma;

  tnr_alpha u_alpha (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .select_valid      (select_valid),
    .select_first      (select_first),
    .sum_valid         (sum_valid),
    .sum_brightness    (sum_brightness),
    .sum_noise_scale   (sum_noise_scale),
    .sad_valid         (sad_valid),
    .sad_first         (sad_first),
    .sad_col           (sad_col),
    .sad_history_reset (sad_history_reset),
    .sad_value         (sad_value),
    .table_curve       (table_curve),
    .table_alpha       (table_alpha),
    .alpha_luma        (alpha_luma),
    .alpha_chroma      (alpha_chroma)
  );

  // chroma reference
  logic [15:0] chroma_ref;
  logic [17:0] chroma_diff;

  tnr_chroma u_chroma (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .select_valid    (select_valid),
    .select_first    (select_first),
    .select_mv_x     (select_mv_x),
    .select_mv_y     (select_mv_y),
    .pair_cur        (pair_cur),
    .pair_zero       (pair_zero),
    .pair_vec        (pair_vec),
    .sad_use_vec     (sad_use_vec),
    .sad_change_zero (sad_change_zero),
    .sad_change_vec  (sad_change_vec),
    .table_gain_cb   (table_gain_cb),
    .table_gain_cr   (table_gain_cr),
    .chroma_ref      (chroma_ref),
    .chroma_diff     (chroma_diff)
  );

  // blend
  logic        blend_valid;
  logic [2:0]  blend_row;
  logic [2:0]  blend_col;
  logic [31:0] blend_luma;
  logic [15:0] blend_chroma;

  tnr_blend u_blend (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .sad_valid     (sad_valid),
    .sad_row       (sad_row),
    .sad_col       (sad_col),
    .sad_use_vec   (sad_use_vec),
    .sad_quad_cur  (sad_quad_cur),
    .sad_quad_zero (sad_quad_zero),
    .sad_quad_vec  (sad_quad_vec),
    .alpha_luma    (alpha_luma),
    .alpha_chroma  (alpha_chroma),
    .chroma_ref    (chroma_ref),
    .chroma_diff   (chroma_diff),
    .blend_valid   (blend_valid),
    .blend_row     (blend_row),
    .blend_col     (blend_col),
    .blend_luma    (blend_luma),
    .blend_chroma  (blend_chroma)
  );

  // output packer
  tnr_out_pack u_out_pack (
    .clk                (core_clk),
    .rst                (core_rst),
    .port_block         (core_port_block),
    .scan_en            (scan_en),
    .blend_valid        (blend_valid),
    .blend_row          (blend_row),
    .blend_col          (blend_col),
    .blend_luma         (blend_luma),
    .blend_chroma       (blend_chroma),
    .out_data           (out_data),
    .out_valid          (out_valid),
    .out_last           (out_last),
    .out_ready          (out_ready),
    .pack_credit_return (pack_credit_return),
    .ev_blocks          (ev_blocks),
    .ev_out_stall       (ev_out_stall)
  );

  // AXI4-Lite and registers
  logic        reg_write;
  logic [11:2] reg_write_addr;
  logic [31:0] reg_write_data;
  logic [3:0]  reg_write_strb;
  logic        reg_write_error;
  logic        reg_read;
  logic [11:2] reg_read_addr;
  logic [31:0] reg_read_data;
  logic        reg_read_error;

  tnr_axil u_axil (
    .clk             (cfg_clk),
    .rst             (cfg_rst),
    .port_block      (cfg_port_block),
    .axi_awaddr      (axi_awaddr),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_bresp       (axi_bresp),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_araddr      (axi_araddr),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .reg_write       (reg_write),
    .reg_write_addr  (reg_write_addr),
    .reg_write_data  (reg_write_data),
    .reg_write_strb  (reg_write_strb),
    .reg_write_error (reg_write_error),
    .reg_read        (reg_read),
    .reg_read_addr   (reg_read_addr),
    .reg_read_data   (reg_read_data),
    .reg_read_error  (reg_read_error)
  );

  tnr_regs u_regs (
    .clk               (cfg_clk),
    .rst               (cfg_rst),
    .scan_en           (scan_en),
    .reg_write         (reg_write),
    .reg_write_addr    (reg_write_addr),
    .reg_write_data    (reg_write_data),
    .reg_write_strb    (reg_write_strb),
    .reg_write_error   (reg_write_error),
    .reg_read          (reg_read),
    .reg_read_addr     (reg_read_addr),
    .reg_read_data     (reg_read_data),
    .reg_read_error    (reg_read_error),
    .stage_curve       (stage_curve),
    .stage_alpha       (stage_alpha),
    .stage_gain_cb     (stage_gain_cb),
    .stage_gain_cr     (stage_gain_cr),
    .commit_pending    (commit_pending),
    .commit_frame_sync (commit_frame_sync),
    .commit_toggle     (commit_toggle),
    .core_in_reset     (core_rst),
    .ev_blocks         (ev_blocks),
    .ev_ref_err        (ev_ref_err),
    .ev_cur_err        (ev_cur_err),
    .ev_mv_clamp       (ev_mv_clamp),
    .ev_out_stall      (ev_out_stall)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
