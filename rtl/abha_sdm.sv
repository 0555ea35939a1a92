// Abha-SDM shape demodulator

module abha_sdm #(
  parameter int CORR_LANES = 8
) (
  input  logic        clk_kfast,
  input  logic        clk_kslow,
  input  logic        clk_host,
  input  logic        clk_ring,
  input  logic        clk_scan,
  input  logic        rst_core_n,
  input  logic        rst_host_n,
  input  logic        rst_ring_n,
  input  logic [55:0] smp_data,
  input  logic        smp_valid,
  input  logic        smp_sweep,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  input  logic        scan_mode,
  input  logic        scan_en,
  // The scan chains are stitched into the netlist after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // Clocks and resets
  logic         core_clock;
  logic         host_clock;
  logic         ring_clock;
  logic         core_rst_n;
  logic         core_block_n;
  logic         host_rst_n;
  logic         host_core_rst_n;
  logic         ring_rst_n;
  logic         ring_core_rst_n;
  logic         ring_active;
  logic         core_reset_ring;
  logic         clk_active;
  logic         switching;

  // Control
  logic         run;
  logic         clk_sel;
  logic         window_bypass;
  logic [191:0] matrix;

  // Capture
  logic         fill_free;
  logic         capture_start;
  logic         capture_abort;
  logic         capture_done;
  logic         sample_write;
  logic [8:0]   sample_index;
  logic [63:0]  sample_data;
  logic         capturing;
  logic         sweep_dropped;
  logic         sweep_aborted;
  logic         halves_free;

  // Transform
  logic         fft_go;
  logic         fft_start;
  logic         fft_done;
  logic         fft_idle;
  logic         transform_read;
  logic         transform_read_y;
  logic         transform_pair;
  logic         transform_swap;
  logic [7:0]   transform_x_address;
  logic [7:0]   transform_y_address;
  logic         transform_select;
  logic [63:0]  operand_x;
  logic [63:0]  operand_y;
  logic         transform_write;
  logic         transform_write_pair;
  logic         transform_write_swap;
  logic [7:0]   transform_write_x_address;
  logic [7:0]   transform_write_y_address;
  logic [63:0]  result_x;
  logic [63:0]  result_y;
  logic         twiddle_enable;
  logic         twiddle_write;
  logic [7:0]   twiddle_address;
  logic [31:0]  twiddle_write_data;
  logic [31:0]  twiddle_read_data;

  // Correlation
  logic         corr_go;
  logic [7:0]   corr_sequence;
  logic         corr_start;
  logic         corr_done;
  logic         corr_read;
  logic [1:0]   corr_read_core;
  logic [8:0]   corr_read_address;
  logic [31:0]  corr_read_data;
  logic         reference_enable;
  logic         reference_write;
  logic [8:0]   reference_address;
  logic [31:0]  reference_write_data;
  logic [31:0]  reference_read_data;
  logic         corr_idle;
  logic [15:0]  corr_busy_cycles;
  logic         strain_valid;
  logic [15:0]  strain;
  logic         strain_edge;
  logic [1:0]   strain_core;
  logic [3:0]   strain_segment;
  logic [7:0]   strain_sequence;

  // Results
  logic         word_valid;
  logic [63:0]  word_data;
  logic         word_first;
  logic         word_last;
  logic         comb_idle;
  logic         sweep_done;
  logic         host_dropped;

  // Ring requests
  logic         request_valid;
  logic         request_write;
  logic [15:0]  request_address;
  logic [31:0]  request_data;
  logic         request_last;
  logic         request_ready;
  logic         response_valid;
  logic [1:0]   response_status;
  logic [31:0]  response_data;

  sdm_clk u_clk (
    .clk_kfast       (clk_kfast),
    .clk_kslow       (clk_kslow),
    .clk_host        (clk_host),
    .clk_ring        (clk_ring),
    .clk_scan        (clk_scan),
    .scan_mode       (scan_mode),
    .rst_core_n      (rst_core_n),
    .rst_host_n      (rst_host_n),
    .rst_ring_n      (rst_ring_n),
    .clk_sel         (clk_sel),
    .core_clock      (core_clock),
    .host_clock      (host_clock),
    .ring_clock      (ring_clock),
    .core_rst_n      (core_rst_n),
    .core_block_n    (core_block_n),
    .host_rst_n      (host_rst_n),
    .host_core_rst_n (host_core_rst_n),
    .ring_rst_n      (ring_rst_n),
    .ring_core_rst_n (ring_core_rst_n),
    .ring_active     (ring_active),
    .core_reset_ring (core_reset_ring),
    .clk_active      (clk_active),
    .switching       (switching)
  );

  sdm_ingest u_ingest (
    .clk           (core_clock),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid),
    .smp_sweep     (smp_sweep),
    .run           (run),
    .window_bypass (window_bypass),
    .fill_free     (fill_free),
    .capture_start (capture_start),
    .capture_abort (capture_abort),
    .capture_done  (capture_done),
    .sample_write  (sample_write),
    .sample_index  (sample_index),
    .sample_data   (sample_data),
    .capturing     (capturing),
    .sweep_dropped (sweep_dropped),
    .sweep_aborted (sweep_aborted)
  );

  sdm_store u_store (
    .clk                       (core_clock),
    .rst_n                     (core_rst_n),
    .scan_en                   (scan_en),
    .fill_free                 (fill_free),
    .capture_start             (capture_start),
    .capture_abort             (capture_abort),
    .capture_done              (capture_done),
    .sample_write              (sample_write),
    .sample_index              (sample_index),
    .sample_data               (sample_data),
    .fft_go                    (fft_go),
    .fft_start                 (fft_start),
    .fft_done                  (fft_done),
    .transform_read            (transform_read),
    .transform_read_y          (transform_read_y),
    .transform_pair            (transform_pair),
    .transform_swap            (transform_swap),
    .transform_x_address       (transform_x_address),
    .transform_y_address       (transform_y_address),
    .transform_select          (transform_select),
    .operand_x                 (operand_x),
    .operand_y                 (operand_y),
    .transform_write           (transform_write),
    .transform_write_pair      (transform_write_pair),
    .transform_write_swap      (transform_write_swap),
    .transform_write_x_address (transform_write_x_address),
    .transform_write_y_address (transform_write_y_address),
    .result_x                  (result_x),
    .result_y                  (result_y),
    .corr_go                   (corr_go),
    // The correlator follows the halves itself
    /* verilator lint_off PINCONNECTEMPTY */
    .corr_half                 (),
    /* verilator lint_on PINCONNECTEMPTY */
    .corr_sequence             (corr_sequence),
    .corr_start                (corr_start),
    .corr_done                 (corr_done),
    .corr_read                 (corr_read),
    .corr_read_core            (corr_read_core),
    .corr_read_address         (corr_read_address),
    .corr_read_data            (corr_read_data),
    .halves_free               (halves_free)
  );

  sdm_fft u_fft (
    .clk                       (core_clock),
    .rst_n                     (core_rst_n),
    .scan_en                   (scan_en),
    .fft_go                    (fft_go),
    .fft_start                 (fft_start),
    .fft_done                  (fft_done),
    .idle                      (fft_idle),
    .transform_read            (transform_read),
    .transform_read_y          (transform_read_y),
    .transform_pair            (transform_pair),
    .transform_swap            (transform_swap),
    .transform_x_address       (transform_x_address),
    .transform_y_address       (transform_y_address),
    .transform_select          (transform_select),
    .operand_x                 (operand_x),
    .operand_y                 (operand_y),
    .transform_write           (transform_write),
    .transform_write_pair      (transform_write_pair),
    .transform_write_swap      (transform_write_swap),
    .transform_write_x_address (transform_write_x_address),
    .transform_write_y_address (transform_write_y_address),
    .result_x                  (result_x),
    .result_y                  (result_y),
    .twiddle_enable            (twiddle_enable),
    .twiddle_write             (twiddle_write),
    .twiddle_address           (twiddle_address),
    .twiddle_write_data        (twiddle_write_data),
    .twiddle_read_data         (twiddle_read_data)
  );

  sdm_corr #(
    .CORR_LANES (CORR_LANES)
  ) u_corr (
    .clk                  (core_clock),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .corr_go              (corr_go),
    .corr_sequence        (corr_sequence),
    .corr_start           (corr_start),
    .corr_done            (corr_done),
    .corr_read            (corr_read),
    .corr_read_core       (corr_read_core),
    .corr_read_address    (corr_read_address),
    .corr_read_data       (corr_read_data),
    .reference_enable     (reference_enable),
    .reference_write      (reference_write),
    .reference_address    (reference_address),
    .reference_write_data (reference_write_data),
    .reference_read_data  (reference_read_data),
    .strain_valid         (strain_valid),
    .strain               (strain),
    .strain_edge          (strain_edge),
    .strain_core          (strain_core),
    .strain_segment       (strain_segment),
    .strain_sequence      (strain_sequence),
    .idle                 (corr_idle),
    .busy_cycles          (corr_busy_cycles),
    // CORR_BUSY reads the correlator's own held count, so its update strobe is not needed
    /* verilator lint_off PINCONNECTEMPTY */
    .busy_update          ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  sdm_comb u_comb (
    .clk             (core_clock),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .matrix          (matrix),
    .strain_valid    (strain_valid),
    .strain          (strain),
    .strain_edge     (strain_edge),
    .strain_core     (strain_core),
    .strain_segment  (strain_segment),
    .strain_sequence (strain_sequence),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_first      (word_first),
    .word_last       (word_last),
    .idle            (comb_idle),
    .sweep_done      (sweep_done)
  );

  sdm_host u_host (
    .clk           (core_clock),
    .rst_n         (host_core_rst_n),
    .block_n       (core_block_n),
    .scan_en       (scan_en),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_first    (word_first),
    .word_last     (word_last),
    .sweep_dropped (host_dropped),
    .host_clock    (host_clock),
    .host_rst_n    (host_rst_n),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  sdm_ring u_ring (
    .ring_clock      (ring_clock),
    .ring_rst_n      (ring_rst_n),
    .core_reset_ring (core_reset_ring),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame),
    .clk             (core_clock),
    .rst_n           (core_rst_n),
    .queue_rst_n     (ring_core_rst_n),
    .scan_en         (scan_en),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_last    (request_last),
    .request_ready   (request_ready),
    .response_valid  (response_valid),
    .response_status (response_status),
    .response_data   (response_data)
  );

  sdm_regs u_regs (
    .clk                  (core_clock),
    .rst_n                (core_rst_n),
    .ring_active          (ring_active),
    .scan_en              (scan_en),
    .request_valid        (request_valid),
    .request_write        (request_write),
    .request_address      (request_address),
    .request_data         (request_data),
    .request_last         (request_last),
    .request_ready        (request_ready),
    .response_valid       (response_valid),
    .response_status      (response_status),
    .response_data        (response_data),
    .run                  (run),
    .clk_sel              (clk_sel),
    .window_bypass        (window_bypass),
    .matrix               (matrix),
    .clk_active           (clk_active),
    .switching            (switching),
    .capturing            (capturing),
    .halves_free          (halves_free),
    .fft_idle             (fft_idle),
    .corr_idle            (corr_idle),
    .comb_idle            (comb_idle),
    .sweep_done           (sweep_done),
    .sweep_dropped        (sweep_dropped),
    .sweep_aborted        (sweep_aborted),
    .host_dropped         (host_dropped),
    .corr_busy_cycles     (corr_busy_cycles),
    .twiddle_enable       (twiddle_enable),
    .twiddle_write        (twiddle_write),
    .twiddle_address      (twiddle_address),
    .twiddle_write_data   (twiddle_write_data),
    .twiddle_read_data    (twiddle_read_data),
    .reference_enable     (reference_enable),
    .reference_write      (reference_write),
    .reference_address    (reference_address),
    .reference_write_data (reference_write_data),
    .reference_read_data  (reference_read_data)
  );

  // Gate the scan outputs. The second input of each gate is tied low here
  // and connected to the end of its chain when the chains are stitched.
  sdm_scan_gate u_scan_out_gate [7:0] (
    .scan_mode (scan_mode),
    .chain_end (8'd0),
    .scan_out  (scan_out)
  );

endmodule
