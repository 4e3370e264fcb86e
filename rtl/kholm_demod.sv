// Adaptive-modulation burst demodulator for one sector of the hub receiver.
module kholm_demod #(
  parameter int TAPS = 12
) (
  // CLOCKS AND RESETS
  input  logic        clk_a,
  input  logic        clk_b,
  input  logic        hclk,
  input  logic        scan_clk,
  input  logic        rst_n,
  input  logic        hresetn,

  // SAMPLES
  input  logic        smp_valid,
  input  logic [41:0] smp_data,

  // DECISIONS
  output logic        dec_valid,
  output logic [25:0] dec_data,
  input  logic        dec_ready,

  // BURST MAP
  input  logic        map_valid,
  input  logic [31:0] map_data,
  output logic        map_ready,

  // AHB-LITE
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // TEST
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // CLOCKS
  logic clk_core_func;
  logic clk;
  logic clk_ahb;
  logic plan_active;

  clock_switch u_clock_switch (
    .clk_a     (clk_a),
    .clk_b     (clk_b),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .select_b  (plan_active),
    .clk_out   (clk_core_func)
  );

  clock_test_mux u_core_clock_mux (
    .clk_func  (clk_core_func),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk)
  );

  clock_test_mux u_ahb_clock_mux (
    .clk_func  (hclk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_ahb)
  );

  // RESETS
  logic core_rst_n;
  logic ahb_rst_n;
  logic cfg_rst_n;
  logic both_resets_n;

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // The AHB fabric releases hresetn on hclk, so the slave takes a transfer in the first cycle after it.
  assign ahb_rst_n = hresetn;

  // Sector configuration is reset only while both resets are asserted.
  assign both_resets_n = rst_n | hresetn;

  reset_sync u_cfg_reset_sync (
    .clk       (clk_ahb),
    .rst_n     (both_resets_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_rst_n)
  );

  // AHB SIDE
  logic        creg_req_h;
  logic        creg_write_h;
  logic [7:0]  creg_addr_h;
  logic [31:0] creg_wdata_h;
  logic        creg_done_h;
  logic        creg_error_h;
  logic [31:0] creg_rdata_h;
  logic        core_ready_h;
  logic        ports_open_h;
  logic        drain_req_h;
  logic        drain_ack_h;
  logic        cfg_toggle_h;
  logic [11:0] cfg_hdr_thresh_h;
  logic [15:0] cfg_agc_target_h;
  logic        cfg_lms_enable_h;
  logic [159:0] cfg_mod_table_h;

  ahb_slave u_ahb_slave (
    .clk              (clk_ahb),
    .rst_n            (ahb_rst_n),
    .cfg_rst_n        (cfg_rst_n),
    .test_en          (scan_en),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .hrdata           (hrdata),
    .core_ready       (core_ready_h),
    .ports_open       (ports_open_h),
    .drain_ack        (drain_ack_h),
    .drain_req        (drain_req_h),
    .plan_active      (plan_active),
    .creg_req         (creg_req_h),
    .creg_write       (creg_write_h),
    .creg_addr        (creg_addr_h),
    .creg_wdata       (creg_wdata_h),
    .creg_done        (creg_done_h),
    .creg_error       (creg_error_h),
    .creg_rdata       (creg_rdata_h),
    .cfg_toggle       (cfg_toggle_h),
    .cfg_hdr_thresh   (cfg_hdr_thresh_h),
    .cfg_agc_target   (cfg_agc_target_h),
    .cfg_lms_enable   (cfg_lms_enable_h),
    .cfg_mod_table    (cfg_mod_table_h)
  );

  // CROSSINGS
  logic        creg_req;
  logic        creg_write;
  logic [7:0]  creg_addr;
  logic [31:0] creg_wdata;
  logic        creg_ack;
  logic [31:0] creg_rdata;
  logic        drain_req;
  logic        drain_ack;
  logic        ports_open;
  logic [11:0] cfg_hdr_thresh;
  logic [15:0] cfg_agc_target;
  logic        cfg_lms_enable;
  logic [159:0] cfg_mod_table;

  cdc_handshake u_cdc_handshake (
    .clk_ahb          (clk_ahb),
    .ahb_rst_n        (ahb_rst_n),
    .req_h            (creg_req_h),
    .write_h          (creg_write_h),
    .addr_h           (creg_addr_h),
    .wdata_h          (creg_wdata_h),
    .done_h           (creg_done_h),
    .error_h          (creg_error_h),
    .rdata_h          (creg_rdata_h),
    .core_ready_h     (core_ready_h),
    .clk_core         (clk),
    .core_rst_n       (core_rst_n),
    .req_c            (creg_req),
    .write_c          (creg_write),
    .addr_c           (creg_addr),
    .wdata_c          (creg_wdata),
    .ack_c            (creg_ack),
    .rdata_c          (creg_rdata)
  );

  sync_2ff u_drain_req_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (drain_req_h),
    .q     (drain_req)
  );

  sync_2ff u_drain_ack_sync (
    .clk   (clk_ahb),
    .rst_n (ahb_rst_n),
    .d     (drain_ack),
    .q     (drain_ack_h)
  );

  sync_2ff u_ports_open_sync (
    .clk   (clk_ahb),
    .rst_n (ahb_rst_n),
    .d     (ports_open),
    .q     (ports_open_h)
  );

  config_sync u_config_sync (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .cfg_toggle_h     (cfg_toggle_h),
    .cfg_hdr_thresh_h (cfg_hdr_thresh_h),
    .cfg_agc_target_h (cfg_agc_target_h),
    .cfg_lms_enable_h (cfg_lms_enable_h),
    .cfg_mod_table_h  (cfg_mod_table_h),
    .cfg_hdr_thresh   (cfg_hdr_thresh),
    .cfg_agc_target   (cfg_agc_target),
    .cfg_lms_enable   (cfg_lms_enable),
    .cfg_mod_table    (cfg_mod_table)
  );

  // FRONT END
  logic        fe_open;
  logic        fe_strobe_wait;
  logic        beat_valid;
  logic        beat_frame;
  logic        beat_window;
  logic        beat_first;
  logic        beat_last;
  logic [31:0] fe_load_state;
  logic        fe_load_chain;
  logic        smp_drop;
  logic        sym_valid;
  logic [47:0] sym_data;
  logic        sym_window;
  logic        sym_first;
  logic        sym_last;
  logic [31:0] fe_state;

  front_end u_front_end (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_en        (scan_en),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .fe_open        (fe_open),
    .fe_strobe_wait (fe_strobe_wait),
    .cfg_agc_target (cfg_agc_target),
    .beat_valid     (beat_valid),
    .beat_frame     (beat_frame),
    .beat_window    (beat_window),
    .beat_first     (beat_first),
    .beat_last      (beat_last),
    .fe_load_state  (fe_load_state),
    .fe_load_chain  (fe_load_chain),
    .smp_drop       (smp_drop),
    .sym_valid      (sym_valid),
    .sym_data       (sym_data),
    .sym_window     (sym_window),
    .sym_first      (sym_first),
    .sym_last       (sym_last),
    .fe_state       (fe_state)
  );

  // BURST CONTROL, BUFFERS, STORES AND DECISION OUTPUT
  logic                 rd_start;
  logic                 rd_valid;
  logic [47:0]          rd_data;
  logic                 rd_clear;
  logic [1:0]           rd_kind;
  logic [2:0]           rd_mod;
  logic                 rd_first;
  logic                 rd_last;
  logic                 tap_load;
  logic [TAPS*32-1:0]   tap_load_data;
  logic [TAPS*32-1:0]   tap_state;
  logic                 carrier_load;
  logic [31:0]          carrier_load_state;
  logic [31:0]          carrier_state;
  logic                 quad_valid;
  logic [1:0]           quad_rot;
  logic                 out_valid;
  logic [21:0]          out_word;
  logic                 out_last;
  logic                 datapath_busy;
  logic                 hdr_start;
  logic                 hdr_done;
  logic                 hdr_ok;
  logic [2:0]           hdr_mod;
  logic [1:0]           hdr_rot;

  burst_control #(.TAPS(TAPS)) u_burst_control (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_en            (scan_en),
    .map_valid          (map_valid),
    .map_data           (map_data),
    .map_ready          (map_ready),
    .dec_valid          (dec_valid),
    .dec_data           (dec_data),
    .dec_ready          (dec_ready),
    .fe_open            (fe_open),
    .fe_strobe_wait     (fe_strobe_wait),
    .beat_valid         (beat_valid),
    .beat_frame         (beat_frame),
    .beat_window        (beat_window),
    .beat_first         (beat_first),
    .beat_last          (beat_last),
    .fe_load_state      (fe_load_state),
    .fe_load_chain      (fe_load_chain),
    .smp_drop           (smp_drop),
    .sym_valid          (sym_valid),
    .sym_data           (sym_data),
    .sym_window         (sym_window),
    .sym_first          (sym_first),
    .sym_last           (sym_last),
    .fe_state           (fe_state),
    .rd_start           (rd_start),
    .rd_valid           (rd_valid),
    .rd_data            (rd_data),
    .rd_clear           (rd_clear),
    .rd_kind            (rd_kind),
    .rd_mod             (rd_mod),
    .rd_first           (rd_first),
    .rd_last            (rd_last),
    .tap_load           (tap_load),
    .tap_load_data      (tap_load_data),
    .tap_state          (tap_state),
    .carrier_load       (carrier_load),
    .carrier_load_state (carrier_load_state),
    .carrier_state      (carrier_state),
    .quad_valid         (quad_valid),
    .quad_rot           (quad_rot),
    .out_valid          (out_valid),
    .out_word           (out_word),
    .out_last           (out_last),
    .datapath_busy      (datapath_busy),
    .hdr_start          (hdr_start),
    .hdr_done           (hdr_done),
    .hdr_ok             (hdr_ok),
    .hdr_mod            (hdr_mod),
    .hdr_rot            (hdr_rot),
    .drain_req          (drain_req),
    .drain_ack          (drain_ack),
    .ports_open         (ports_open),
    .creg_req           (creg_req),
    .creg_write         (creg_write),
    .creg_addr          (creg_addr),
    .creg_wdata         (creg_wdata),
    .creg_ack           (creg_ack),
    .creg_rdata         (creg_rdata)
  );

  // EQUALIZER, CARRIER LOOP AND SLICER
  logic       hdr_valid;
  logic [7:0] hdr_soft_i;
  logic [7:0] hdr_soft_q;

  demod_datapath #(.TAPS(TAPS)) u_datapath (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_en            (scan_en),
    .rd_start           (rd_start),
    .rd_valid           (rd_valid),
    .rd_data            (rd_data),
    .rd_clear           (rd_clear),
    .rd_kind            (rd_kind),
    .rd_mod             (rd_mod),
    .rd_first           (rd_first),
    .rd_last            (rd_last),
    .cfg_mod_table      (cfg_mod_table),
    .lms_enable         (cfg_lms_enable),
    .tap_load           (tap_load),
    .tap_load_data      (tap_load_data),
    .tap_state          (tap_state),
    .carrier_load       (carrier_load),
    .carrier_load_state (carrier_load_state),
    .carrier_state      (carrier_state),
    .quad_valid         (quad_valid),
    .quad_rot           (quad_rot),
    .hdr_valid          (hdr_valid),
    .hdr_soft_i         (hdr_soft_i),
    .hdr_soft_q         (hdr_soft_q),
    .out_valid          (out_valid),
    .out_word           (out_word),
    .out_last           (out_last),
    .busy               (datapath_busy)
  );

  // HEADER DECODER
  header_decoder u_header_decoder (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_en        (scan_en),
    .hdr_start      (hdr_start),
    .hdr_valid      (hdr_valid),
    .hdr_soft_i     (hdr_soft_i),
    .hdr_soft_q     (hdr_soft_q),
    .cfg_hdr_thresh (cfg_hdr_thresh),
    .hdr_done       (hdr_done),
    .hdr_ok         (hdr_ok),
    .hdr_mod        (hdr_mod),
    .hdr_rot        (hdr_rot),
    .hdr_peak       ()
  );

  // SCAN PORTS
  // The chains are stitched after placement; the flow joins their ends to scan_out.
  logic [7:0] scan_tail;

  assign scan_tail = '0;
  assign scan_out = scan_tail & {8{test_mode}};

endmodule
