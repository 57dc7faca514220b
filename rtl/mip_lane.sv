// MIP search lane, top level

module mip_lane
  import mip_pkg::*;
#(
  parameter int RESIDUAL_WIDTH = 4
) (
  input  logic core_clk,
  input  logic cfg_clk,
  input  logic core_rst_n,
  input  logic cfg_rst_n,

  input  logic str_in_valid,
  input  logic [111:0] str_in_data,
  output logic str_out_valid,
  output logic [111:0] str_out_data,

  output logic dec_valid,
  output logic [7:0] dec_tag,
  output logic [4:0] dec_mode,
  output logic [26:0] dec_cost,
  input  logic dec_abort,
  input  logic [7:0] dec_abort_tag,
  input  logic dec_credit,

  input  logic cfg_req,
  input  logic cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0] scan_out
);

  localparam int W = RESIDUAL_WIDTH;
  localparam int BUFFER_BITS = $clog2(store_buffers(W));

  // The chains are stitched after placement.
  assign scan_out = 9'd0;

  // resets
  logic rst;
  logic cfg_rst;
  logic cfg_reset_core;

  reset_sync u_core_reset (
    .clk     (core_clk),
    .reset_n (core_rst_n),
    .reset   (rst)
  );

  reset_sync u_cfg_reset (
    .clk     (cfg_clk),
    .reset_n (cfg_rst_n),
    .reset   (cfg_rst)
  );

  reset_sync u_cfg_reset_core (
    .clk     (core_clk),
    .reset_n (cfg_rst_n),
    .reset   (cfg_reset_core)
  );

  // stream port
  logic stream_enable;
  logic stream_clk;
  logic beat_job;
  logic beat_orig;
  logic beat_line;
  logic beat_ctu;
  logic [111:0] beat_data;

  clock_gate u_gate_stream (
    .clk         (core_clk),
    .enable      (stream_enable),
    .hold_open   (rst),
    .test_enable (scan_en),
    .gated_clk   (stream_clk)
  );

  stream_port u_stream (
    .clk           (core_clk),
    .gated_clk     (stream_clk),
    .rst           (rst),
    .str_in_valid  (str_in_valid),
    .str_in_data   (str_in_data),
    .str_out_valid (str_out_valid),
    .str_out_data  (str_out_data),
    .beat_job      (beat_job),
    .beat_orig     (beat_orig),
    .beat_line     (beat_line),
    .beat_ctu      (beat_ctu),
    .beat_data     (beat_data),
    .clock_enable  (stream_enable)
  );

  // job intake
  logic intake_enable;
  logic intake_clk;
  logic ctrl_enable;
  logic [2:0] ctrl_lane;
  logic read_valid;
  logic [1:0] read_slot;
  logic [1:0] read_size;
  logic [11:0] read_x;
  logic [6:0] read_y;
  logic line_result_valid;
  logic [1:0] line_result_slot;
  logic [79:0] line_result_top;
  logic ctu_result_valid;
  logic [1:0] ctu_result_slot;
  logic [79:0] ctu_result_top;
  logic [79:0] ctu_result_left;
  logic [3:0] ctu_read_dropped;
  logic boundary_request_valid;
  logic [1:0] boundary_request_slot;
  logic [1:0] boundary_request_size;
  logic boundary_request_top_available;
  logic boundary_request_left_available;
  logic [79:0] boundary_request_top;
  logic [79:0] boundary_request_left;
  logic boundary_valid;
  logic [1:0] boundary_slot;
  logic [79:0] boundary_ref_top;
  logic [79:0] boundary_ref_left;
  logic [39:0] boundary_reduced_top;
  logic [39:0] boundary_reduced_left;
  logic issue_valid;
  candidate_t issue_candidate;
  logic [39:0] issue_reduced_top;
  logic [39:0] issue_reduced_left;
  logic [3:0] slot_held;
  logic [31:0] slot_tag;
  logic [4*mip_pkg::GENERATION_BITS-1:0] slot_generation;
  logic [2559:0] slot_original;
  logic [319:0] slot_ref_top;
  logic [319:0] slot_ref_left;
  logic jobs_held;
  logic present_valid;
  logic [1:0] present_slot;
  logic end_valid;
  logic [1:0] end_slot;
  logic [3:0] slot_released;
  logic status_slots_full;
  logic status_tag_in_use;
  logic status_empty_mask;
  logic status_orig_unmatched;
  logic status_orig_repeated;

  clock_gate u_gate_intake (
    .clk         (core_clk),
    .enable      (intake_enable),
    .hold_open   (rst),
    .test_enable (scan_en),
    .gated_clk   (intake_clk)
  );

  job_intake #(
    .RESIDUAL_WIDTH (W)
  ) u_intake (
    .clk                            (core_clk),
    .gated_clk                      (intake_clk),
    .rst                            (rst),
    .beat_job                       (beat_job),
    .beat_orig                      (beat_orig),
    .beat_data                      (beat_data),
    .ctrl_enable                    (ctrl_enable),
    .ctrl_lane                      (ctrl_lane),
    .read_valid                     (read_valid),
    .read_slot                      (read_slot),
    .read_size                      (read_size),
    .read_x                         (read_x),
    .read_y                         (read_y),
    .line_result_valid              (line_result_valid),
    .line_result_slot               (line_result_slot),
    .line_result_top                (line_result_top),
    .ctu_result_valid               (ctu_result_valid),
    .ctu_result_slot                (ctu_result_slot),
    .ctu_result_top                 (ctu_result_top),
    .ctu_result_left                (ctu_result_left),
    .ctu_read_dropped               (ctu_read_dropped),
    .boundary_request_valid         (boundary_request_valid),
    .boundary_request_slot          (boundary_request_slot),
    .boundary_request_size          (boundary_request_size),
    .boundary_request_top_available (boundary_request_top_available),
    .boundary_request_left_available(boundary_request_left_available),
    .boundary_request_top           (boundary_request_top),
    .boundary_request_left          (boundary_request_left),
    .boundary_valid                 (boundary_valid),
    .boundary_slot                  (boundary_slot),
    .boundary_ref_top               (boundary_ref_top),
    .boundary_ref_left              (boundary_ref_left),
    .boundary_reduced_top           (boundary_reduced_top),
    .boundary_reduced_left          (boundary_reduced_left),
    .issue_valid                    (issue_valid),
    .issue_candidate                (issue_candidate),
    .issue_reduced_top              (issue_reduced_top),
    .issue_reduced_left             (issue_reduced_left),
    .slot_held                      (slot_held),
    .slot_tag                       (slot_tag),
    .slot_generation                (slot_generation),
    .slot_original                  (slot_original),
    .slot_ref_top                   (slot_ref_top),
    .slot_ref_left                  (slot_ref_left),
    .jobs_held                      (jobs_held),
    .free_valid                     (present_valid),
    .free_slot                      (present_slot),
    .end_valid                      (end_valid),
    .end_slot                       (end_slot),
    .slot_released                  (slot_released),
    .status_slots_full              (status_slots_full),
    .status_tag_in_use              (status_tag_in_use),
    .status_empty_mask              (status_empty_mask),
    .status_orig_unmatched          (status_orig_unmatched),
    .status_orig_repeated           (status_orig_repeated),
    .clock_enable                   (intake_enable)
  );

  // line memory
  logic line_enable;
  logic line_clk;
  logic line0_chip_enable;
  logic line0_write_enable;
  logic [7:0] line0_address;
  logic [127:0] line0_write_data;
  logic [127:0] line0_read_data;
  logic line1_chip_enable;
  logic line1_write_enable;
  logic [7:0] line1_address;
  logic [127:0] line1_write_data;
  logic [127:0] line1_read_data;

  clock_gate u_gate_line (
    .clk         (core_clk),
    .enable      (line_enable),
    .hold_open   (rst),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  line_memory u_line_memory (
    .clk                (core_clk),
    .gated_clk          (line_clk),
    .rst                (rst),
    .beat_line          (beat_line),
    .beat_data          (beat_data),
    .read_valid         (read_valid),
    .read_slot          (read_slot),
    .read_size          (read_size),
    .read_x             (read_x),
    .read_y             (read_y),
    .bank0_chip_enable  (line0_chip_enable),
    .bank0_write_enable (line0_write_enable),
    .bank0_address      (line0_address),
    .bank0_write_data   (line0_write_data),
    .bank0_read_data    (line0_read_data),
    .bank1_chip_enable  (line1_chip_enable),
    .bank1_write_enable (line1_write_enable),
    .bank1_address      (line1_address),
    .bank1_write_data   (line1_write_data),
    .bank1_read_data    (line1_read_data),
    .line_result_valid  (line_result_valid),
    .line_result_slot   (line_result_slot),
    .line_result_top    (line_result_top),
    .clock_enable       (line_enable)
  );

  sram_line u_line0 (
    .clk          (core_clk),
    .chip_enable  (line0_chip_enable),
    .write_enable (line0_write_enable),
    .address      (line0_address),
    .write_data   (line0_write_data),
    .read_data    (line0_read_data)
  );

  sram_line u_line1 (
    .clk          (core_clk),
    .chip_enable  (line1_chip_enable),
    .write_enable (line1_write_enable),
    .address      (line1_address),
    .write_data   (line1_write_data),
    .read_data    (line1_read_data)
  );

  // CTU memory
  logic ctu_enable;
  logic ctu_clk;
  logic ctu_chip_enable;
  logic ctu_write_enable;
  logic [7:0] ctu_address;
  logic [63:0] ctu_write_data;
  logic [63:0] ctu_read_data;

  clock_gate u_gate_ctu (
    .clk         (core_clk),
    .enable      (ctu_enable),
    .hold_open   (rst),
    .test_enable (scan_en),
    .gated_clk   (ctu_clk)
  );

  ctu_memory u_ctu_memory (
    .clk                       (core_clk),
    .gated_clk                 (ctu_clk),
    .rst                       (rst),
    .store_reset               (rst && cfg_reset_core),
    .beat_ctu                  (beat_ctu),
    .beat_data                 (beat_data),
    .read_valid                (read_valid),
    .read_slot                 (read_slot),
    .read_size                 (read_size),
    .read_x                    (read_x),
    .read_y                    (read_y),
    .slot_released             (slot_released),
    .sram_chip_enable          (ctu_chip_enable),
    .sram_write_enable         (ctu_write_enable),
    .sram_address              (ctu_address),
    .sram_write_data           (ctu_write_data),
    .sram_read_data            (ctu_read_data),
    .ctu_result_valid          (ctu_result_valid),
    .ctu_result_slot           (ctu_result_slot),
    .ctu_result_top            (ctu_result_top),
    .ctu_result_left           (ctu_result_left),
    .read_dropped              (ctu_read_dropped),
    .clock_enable              (ctu_enable)
  );

  sram_ctu u_ctu (
    .clk          (core_clk),
    .chip_enable  (ctu_chip_enable),
    .write_enable (ctu_write_enable),
    .address      (ctu_address),
    .write_data   (ctu_write_data),
    .read_data    (ctu_read_data)
  );

  // boundary
  logic boundary_enable;
  logic boundary_clk;

  clock_gate u_gate_boundary (
    .clk         (core_clk),
    .enable      (boundary_enable),
    .hold_open   (rst),
    .test_enable (scan_en),
    .gated_clk   (boundary_clk)
  );

  boundary_unit u_boundary (
    .clk                    (core_clk),
    .gated_clk              (boundary_clk),
    .rst                    (rst),
    .request_valid          (boundary_request_valid),
    .request_slot           (boundary_request_slot),
    .request_size           (boundary_request_size),
    .request_top_available  (boundary_request_top_available),
    .request_left_available (boundary_request_left_available),
    .request_top            (boundary_request_top),
    .request_left           (boundary_request_left),
    .boundary_valid         (boundary_valid),
    .boundary_slot          (boundary_slot),
    .ref_top                (boundary_ref_top),
    .ref_left               (boundary_ref_left),
    .reduced_top            (boundary_reduced_top),
    .reduced_left           (boundary_reduced_left),
    .clock_enable           (boundary_enable)
  );

  // matrix unit and weight memories
  logic matrix_enable;
  logic matrix_clk;
  logic matrix_weight_read;
  // At W = 8 bit 0 of a matrix read is the bank, which the matrix unit picks from its read data
  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0] matrix_weight_address;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0] weight_read_data0;
  logic [63:0] weight_read_data1;
  logic [63:0] weight_read_data2;
  logic [63:0] weight_read_data3;
  logic [63:0] control_read_data0;
  logic [63:0] control_read_data1;
  logic prediction_valid;
  candidate_t prediction_candidate;
  logic [159:0] prediction_block;
  logic weight_access;
  logic weight_write;
  logic weight_lane;
  logic [6:0] control_weight_address;
  logic [63:0] weight_write_data;
  logic [6:0] weights_address;
  logic weights0_chip_enable;
  logic weights1_chip_enable;
  logic weights0_write_enable;
  logic weights1_write_enable;

  clock_gate u_gate_matrix (
    .clk         (core_clk),
    .enable      (matrix_enable),
    .hold_open   (rst),
    .test_enable (scan_en),
    .gated_clk   (matrix_clk)
  );

  matrix_unit #(
    .RESIDUAL_WIDTH (W)
  ) u_matrix (
    .clk                  (core_clk),
    .gated_clk            (matrix_clk),
    .rst                  (rst),
    .issue_valid          (issue_valid),
    .issue_candidate      (issue_candidate),
    .issue_reduced_top    (issue_reduced_top),
    .issue_reduced_left   (issue_reduced_left),
    .weight_read          (matrix_weight_read),
    .weight_address       (matrix_weight_address),
    .weight_read_data0    (weight_read_data0),
    .weight_read_data1    (weight_read_data1),
    .weight_read_data2    (weight_read_data2),
    .weight_read_data3    (weight_read_data3),
    .prediction_valid     (prediction_valid),
    .prediction_candidate (prediction_candidate),
    .prediction_block     (prediction_block),
    .clock_enable         (matrix_enable)
  );

  // Control accesses win the weight memories. They happen only while no job is held, so a matrix read that
  // loses belongs to an ended job.
  if (W == 8) begin : weight_banks
    // Each matrix lane's words are split over two memories by address bit 0, so that the matrix unit's four
    // lanes read four words a cycle. u_weights0 and u_weights1 hold the even words.
    logic [5:0] bank_address;
    logic control_bank;
    logic weights2_chip_enable;
    logic weights3_chip_enable;
    logic weights2_write_enable;
    logic weights3_write_enable;

    assign bank_address = weight_access ? control_weight_address[6:1] : matrix_weight_address[6:1];
    assign control_bank = control_weight_address[0];
    assign weights_address = {1'b0, bank_address};
    assign weights0_chip_enable = weight_access ? ~weight_lane & ~control_bank : matrix_weight_read;
    assign weights1_chip_enable = weight_access ? weight_lane & ~control_bank : matrix_weight_read;
    assign weights2_chip_enable = weight_access ? ~weight_lane & control_bank : matrix_weight_read;
    assign weights3_chip_enable = weight_access ? weight_lane & control_bank : matrix_weight_read;
    assign weights0_write_enable = weight_access & weight_write & ~weight_lane & ~control_bank;
    assign weights1_write_enable = weight_access & weight_write & weight_lane & ~control_bank;
    assign weights2_write_enable = weight_access & weight_write & ~weight_lane & control_bank;
    assign weights3_write_enable = weight_access & weight_write & weight_lane & control_bank;

    // The control port reads a cycle after its access, with its address still held
    assign control_read_data0 = control_bank ? weight_read_data2 : weight_read_data0;
    assign control_read_data1 = control_bank ? weight_read_data3 : weight_read_data1;

    sram_weights u_weights2 (
      .clk          (core_clk),
      .chip_enable  (weights2_chip_enable),
      .write_enable (weights2_write_enable),
      .address      (weights_address),
      .write_data   (weight_write_data),
      .read_data    (weight_read_data2)
    );

    sram_weights u_weights3 (
      .clk          (core_clk),
      .chip_enable  (weights3_chip_enable),
      .write_enable (weights3_write_enable),
      .address      (weights_address),
      .write_data   (weight_write_data),
      .read_data    (weight_read_data3)
    );
  end else begin : weight_lanes
    assign weights_address = weight_access ? control_weight_address : matrix_weight_address;
    assign weights0_chip_enable = weight_access ? ~weight_lane : matrix_weight_read;
    assign weights1_chip_enable = weight_access ? weight_lane : matrix_weight_read;
    assign weights0_write_enable = weight_access & weight_write & ~weight_lane;
    assign weights1_write_enable = weight_access & weight_write & weight_lane;
    assign weight_read_data2 = '0;
    assign weight_read_data3 = '0;
    assign control_read_data0 = weight_read_data0;
    assign control_read_data1 = weight_read_data1;
  end

  sram_weights u_weights0 (
    .clk          (core_clk),
    .chip_enable  (weights0_chip_enable),
    .write_enable (weights0_write_enable),
    .address      (weights_address),
    .write_data   (weight_write_data),
    .read_data    (weight_read_data0)
  );

  sram_weights u_weights1 (
    .clk          (core_clk),
    .chip_enable  (weights1_chip_enable),
    .write_enable (weights1_write_enable),
    .address      (weights_address),
    .write_data   (weight_write_data),
    .read_data    (weight_read_data1)
  );

  // forward path
  logic upsample_forward_enable;
  logic upsample_forward_clk;
  logic forward_upsample_valid;
  candidate_t forward_upsample_candidate;
  logic [159:0] forward_upsample_block;
  logic [79:0] forward_upsample_ref_top;
  logic [79:0] forward_upsample_ref_left;
  logic [5:0] forward_upsample_first_sample;
  logic [W*10-1:0] forward_upsample_prediction;
  logic forward_enable;
  logic forward_clk;
  logic coefficient_valid;
  candidate_t coefficient_candidate;
  logic coefficient_first;
  logic coefficient_last;
  logic [W*16-1:0] coefficient_data;

  clock_gate u_gate_upsample_forward (
    .clk         (core_clk),
    .enable      (upsample_forward_enable),
    .hold_open   (rst),
    .test_enable (scan_en),
    .gated_clk   (upsample_forward_clk)
  );

  upsampler #(
    .RESIDUAL_WIDTH (W)
  ) u_upsample_forward (
    .clk                  (core_clk),
    .gated_clk            (upsample_forward_clk),
    .rst                  (rst),
    .request_valid        (forward_upsample_valid),
    .request_candidate    (forward_upsample_candidate),
    .request_block        (forward_upsample_block),
    .request_ref_top      (forward_upsample_ref_top),
    .request_ref_left     (forward_upsample_ref_left),
    .request_first_sample (forward_upsample_first_sample),
    .prediction           (forward_upsample_prediction),
    .clock_enable         (upsample_forward_enable)
  );

  clock_gate u_gate_forward (
    .clk         (core_clk),
    .enable      (forward_enable),
    .hold_open   (rst),
    .test_enable (scan_en),
    .gated_clk   (forward_clk)
  );

  forward_transform #(
    .RESIDUAL_WIDTH (W)
  ) u_forward (
    .clk                   (core_clk),
    .gated_clk             (forward_clk),
    .rst                   (rst),
    .prediction_valid      (prediction_valid),
    .prediction_candidate  (prediction_candidate),
    .prediction_block      (prediction_block),
    .slot_original         (slot_original),
    .slot_ref_top          (slot_ref_top),
    .slot_ref_left         (slot_ref_left),
    .upsample_valid        (forward_upsample_valid),
    .upsample_candidate    (forward_upsample_candidate),
    .upsample_block        (forward_upsample_block),
    .upsample_ref_top      (forward_upsample_ref_top),
    .upsample_ref_left     (forward_upsample_ref_left),
    .upsample_first_sample (forward_upsample_first_sample),
    .upsample_prediction   (forward_upsample_prediction),
    .coefficient_valid     (coefficient_valid),
    .coefficient_candidate (coefficient_candidate),
    .coefficient_first     (coefficient_first),
    .coefficient_last      (coefficient_last),
    .coefficient_data      (coefficient_data),
    .clock_enable          (forward_enable)
  );

  // quantizer
  logic quantizer_enable;
  logic quantizer_clk;
  logic [15:0] lambda;
  logic [127:0] rate_table;
  logic level_valid;
  candidate_t level_candidate;
  logic level_first;
  logic level_last;
  logic [W*16-1:0] level_data;
  logic [11:0] level_rate_sum;

  clock_gate u_gate_quantizer (
    .clk         (core_clk),
    .enable      (quantizer_enable),
    .hold_open   (rst),
    .test_enable (scan_en),
    .gated_clk   (quantizer_clk)
  );

  quantizer #(
    .RESIDUAL_WIDTH (W)
  ) u_quantizer (
    .clk                   (core_clk),
    .gated_clk             (quantizer_clk),
    .rst                   (rst),
    .coefficient_valid     (coefficient_valid),
    .coefficient_candidate (coefficient_candidate),
    .coefficient_first     (coefficient_first),
    .coefficient_last      (coefficient_last),
    .coefficient_data      (coefficient_data),
    .rate_table            (rate_table),
    .level_valid           (level_valid),
    .level_candidate       (level_candidate),
    .level_first           (level_first),
    .level_last            (level_last),
    .level_data            (level_data),
    .level_rate_sum        (level_rate_sum),
    .clock_enable          (quantizer_enable)
  );

  // inverse path
  logic upsample_recon_enable;
  logic upsample_recon_clk;
  logic recon_upsample_valid;
  candidate_t recon_upsample_candidate;
  logic [159:0] recon_upsample_block;
  logic [79:0] recon_upsample_ref_top;
  logic [79:0] recon_upsample_ref_left;
  logic [5:0] recon_upsample_first_sample;
  logic [W*10-1:0] recon_upsample_prediction;
  logic inverse_enable;
  logic inverse_clk;
  logic recon_valid;
  candidate_t recon_candidate;
  logic recon_first;
  logic recon_last;
  logic [W*10-1:0] recon_data;
  logic [W*10-1:0] recon_original;

  clock_gate u_gate_upsample_recon (
    .clk         (core_clk),
    .enable      (upsample_recon_enable),
    .hold_open   (rst),
    .test_enable (scan_en),
    .gated_clk   (upsample_recon_clk)
  );

  upsampler #(
    .RESIDUAL_WIDTH (W)
  ) u_upsample_recon (
    .clk                  (core_clk),
    .gated_clk            (upsample_recon_clk),
    .rst                  (rst),
    .request_valid        (recon_upsample_valid),
    .request_candidate    (recon_upsample_candidate),
    .request_block        (recon_upsample_block),
    .request_ref_top      (recon_upsample_ref_top),
    .request_ref_left     (recon_upsample_ref_left),
    .request_first_sample (recon_upsample_first_sample),
    .prediction           (recon_upsample_prediction),
    .clock_enable         (upsample_recon_enable)
  );

  clock_gate u_gate_inverse (
    .clk         (core_clk),
    .enable      (inverse_enable),
    .hold_open   (rst),
    .test_enable (scan_en),
    .gated_clk   (inverse_clk)
  );

  inverse_transform #(
    .RESIDUAL_WIDTH (W)
  ) u_inverse (
    .clk                   (core_clk),
    .gated_clk             (inverse_clk),
    .rst                   (rst),
    .level_valid           (level_valid),
    .level_candidate       (level_candidate),
    .level_first           (level_first),
    .level_last            (level_last),
    .level_data            (level_data),
    .prediction_valid      (prediction_valid),
    .prediction_candidate  (prediction_candidate),
    .prediction_block      (prediction_block),
    .slot_original         (slot_original),
    .slot_ref_top          (slot_ref_top),
    .slot_ref_left         (slot_ref_left),
    .upsample_valid        (recon_upsample_valid),
    .upsample_candidate    (recon_upsample_candidate),
    .upsample_block        (recon_upsample_block),
    .upsample_ref_top      (recon_upsample_ref_top),
    .upsample_ref_left     (recon_upsample_ref_left),
    .upsample_first_sample (recon_upsample_first_sample),
    .upsample_prediction   (recon_upsample_prediction),
    .recon_valid           (recon_valid),
    .recon_candidate       (recon_candidate),
    .recon_first           (recon_first),
    .recon_last            (recon_last),
    .recon_data            (recon_data),
    .recon_original        (recon_original),
    .clock_enable          (inverse_enable)
  );

  // cost unit
  logic cost_enable;
  logic cost_clk;
  logic decide_valid;
  logic [1:0] decide_slot;
  logic decide_best;
  logic [7:0] present_tag;
  logic [4:0] present_candidate;
  logic present_aborted;
  logic status_credit_overflow;

  clock_gate u_gate_cost (
    .clk         (core_clk),
    .enable      (cost_enable),
    .hold_open   (rst),
    .test_enable (scan_en),
    .gated_clk   (cost_clk)
  );

  cost_unit #(
    .RESIDUAL_WIDTH (W)
  ) u_cost (
    .clk                    (core_clk),
    .gated_clk              (cost_clk),
    .rst                    (rst),
    .clock_enable           (cost_enable),
    .level_valid            (level_valid),
    .level_candidate        (level_candidate),
    .level_first            (level_first),
    .level_last             (level_last),
    .level_rate_sum         (level_rate_sum),
    .recon_valid            (recon_valid),
    .recon_candidate        (recon_candidate),
    .recon_first            (recon_first),
    .recon_last             (recon_last),
    .recon_data             (recon_data),
    .recon_original         (recon_original),
    .lambda                 (lambda),
    .slot_held              (slot_held),
    .slot_tag               (slot_tag),
    .slot_generation        (slot_generation),
    .dec_abort              (dec_abort),
    .dec_abort_tag          (dec_abort_tag),
    .dec_credit             (dec_credit),
    .dec_valid              (dec_valid),
    .dec_tag                (dec_tag),
    .dec_mode               (dec_mode),
    .dec_cost               (dec_cost),
    .decide_valid           (decide_valid),
    .decide_slot            (decide_slot),
    .decide_best            (decide_best),
    .present_valid          (present_valid),
    .present_slot           (present_slot),
    .present_tag            (present_tag),
    .present_candidate      (present_candidate),
    .present_aborted        (present_aborted),
    .end_valid              (end_valid),
    .end_slot               (end_slot),
    .status_credit_overflow (status_credit_overflow)
  );

  // candidate store
  logic store_enable;
  logic store_clk;
  logic store_read_valid;
  logic [BUFFER_BITS+5:0] store_read_address;
  logic store_read_done;
  logic [31:0] store_read_data;
  logic [127:0] slot_result;
  logic cand_chip_enable;
  logic cand_write_enable;
  logic [BUFFER_BITS+2:0] cand_address;
  logic [255:0] cand_write_data;
  logic [255:0] cand_read_data;

  clock_gate u_gate_store (
    .clk         (core_clk),
    .enable      (store_enable),
    .hold_open   (rst),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  candidate_store #(
    .RESIDUAL_WIDTH (W)
  ) u_store (
    .clk                (core_clk),
    .gated_clk          (store_clk),
    .rst                (rst),
    .clock_enable       (store_enable),
    .level_valid        (level_valid),
    .level_first        (level_first),
    .level_last         (level_last),
    .level_data         (level_data),
    .recon_valid        (recon_valid),
    .recon_last         (recon_last),
    .recon_data         (recon_data),
    .decide_valid       (decide_valid),
    .decide_slot        (decide_slot),
    .decide_best        (decide_best),
    .present_valid      (present_valid),
    .present_slot       (present_slot),
    .present_tag        (present_tag),
    .present_candidate  (present_candidate),
    .present_aborted    (present_aborted),
    .store_read_valid   (store_read_valid),
    .store_read_address (store_read_address),
    .store_read_done    (store_read_done),
    .store_read_data    (store_read_data),
    .slot_result        (slot_result),
    .cand_chip_enable   (cand_chip_enable),
    .cand_write_enable  (cand_write_enable),
    .cand_address       (cand_address),
    .cand_write_data    (cand_write_data),
    .cand_read_data     (cand_read_data)
  );

  sram_cand #(
    .ADDRESS_BITS (BUFFER_BITS + 3)
  ) u_cand (
    .clk          (core_clk),
    .chip_enable  (cand_chip_enable),
    .write_enable (cand_write_enable),
    .address      (cand_address),
    .write_data   (cand_write_data),
    .read_data    (cand_read_data)
  );

  // control port
  logic control_enable;
  logic control_clk;

  clock_gate u_gate_control (
    .clk         (core_clk),
    .enable      (control_enable),
    .hold_open   (rst),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  control_port #(
    .STORE_ADDRESS_BITS (BUFFER_BITS + 6)
  ) u_control (
    .cfg_clk            (cfg_clk),
    .cfg_rst            (cfg_rst),
    .cfg_req            (cfg_req),
    .cfg_we             (cfg_we),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata),
    .clk                (core_clk),
    .gated_clk          (control_clk),
    .rst                (rst),
    .cfg_reset_core     (cfg_reset_core),
    .clock_enable       (control_enable),
    .ctrl_enable        (ctrl_enable),
    .ctrl_lane          (ctrl_lane),
    .lambda             (lambda),
    .rate_table         (rate_table),
    .jobs_held          (jobs_held),
    .status_set         ({1'b0, status_credit_overflow, status_orig_repeated,
                          status_orig_unmatched, status_empty_mask, status_tag_in_use, status_slots_full}),
    .slot_result        (slot_result),
    .weight_access      (weight_access),
    .weight_write       (weight_write),
    .weight_lane        (weight_lane),
    .weight_address     (control_weight_address),
    .weight_write_data  (weight_write_data),
    .weight_read_data0  (control_read_data0),
    .weight_read_data1  (control_read_data1),
    .store_read_valid   (store_read_valid),
    .store_read_address (store_read_address),
    .store_read_done    (store_read_done),
    .store_read_data    (store_read_data)
  );

endmodule
