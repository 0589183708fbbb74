// Fecamp-HLE top level: units, memories, clock select and reset synchronizer

module fecamp_hle #(
  parameter int SORT_WIDTH = 4
) (
  input  logic        clk,
  input  logic        scan_clk,
  input  logic        rst_n,

  input  logic [31:0] s_axis_tdata,
  input  logic [3:0]  s_axis_tkeep,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tkeep,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out,

  output logic        bist_done,
  output logic        bist_fail
);

  // Scan chains are stitched after placement.
  assign scan_out = 16'd0;

  // Clock and reset
  logic core_clk;
  logic core_rst_n;

  hle_clock_mux u_clock_mux (
    .clk       (clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clk)
  );

  hle_reset_sync u_reset_sync (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .rst_sync_n (core_rst_n)
  );

  // Input to control, lanes and fetch
  logic            land_allow;
  logic            raw_hold;
  logic            raw_hold_half;
  logic [8:0]      raw_words_read;
  logic            land_start;
  logic            land_half;
  logic            land_done;
  logic [13:0]     land_length;
  logic [13:0]     land_threshold;
  logic [3:0]      hist_valid;
  logic [3:0][7:0] hist_symbol;
  logic            lit_wr_valid;
  logic            lit_wr_buffer;
  logic [7:0]      lit_wr_address;
  logic [255:0]    lit_wr_data;
  logic            bist_accept;
  logic            bist_request;
  logic            bist_release;

  hle_input u_input (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .land_allow     (land_allow),
    .raw_hold       (raw_hold),
    .raw_hold_half  (raw_hold_half),
    .raw_words_read (raw_words_read),
    .land_start     (land_start),
    .land_half      (land_half),
    .land_done      (land_done),
    .land_length    (land_length),
    .land_threshold (land_threshold),
    .hist_valid     (hist_valid),
    .hist_symbol    (hist_symbol),
    .lit_wr_valid   (lit_wr_valid),
    .lit_wr_buffer  (lit_wr_buffer),
    .lit_wr_address (lit_wr_address),
    .lit_wr_data    (lit_wr_data),
    .bist_accept    (bist_accept),
    .bist_request   (bist_request),
    .bist_release   (bist_release)
  );

  // BIST controller and collar bus
  logic        bist_start;
  logic        bist_select;
  logic        bist_write;
  logic        bist_read;
  logic [7:0]  bist_address;
  logic        bist_data_one;
  logic        bist_compare;
  logic        bist_clear_fail;
  logic [12:0] collar_fail;
  logic        bist_finished;
  logic [12:0] bist_status;

  hle_bist u_bist (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .bist_start      (bist_start),
    .bist_select     (bist_select),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_address    (bist_address),
    .bist_data_one   (bist_data_one),
    .bist_compare    (bist_compare),
    .bist_clear_fail (bist_clear_fail),
    .collar_fail     (collar_fail),
    .bist_finished   (bist_finished),
    .bist_status     (bist_status)
  );

  // Histogram lanes and their regfiles
  logic             hist_collect;
  logic [3:0]       collect_valid;
  logic [3:0][63:0] collect_data;
  logic             hist_clear;
  logic [3:0]       lane_busy;

  logic [3:0]       rf_ren;
  logic [3:0][5:0]  rf_raddr;
  logic [3:0][63:0] rf_rdata;
  logic [3:0]       rf_wen;
  logic [3:0][5:0]  rf_waddr;
  logic [3:0][63:0] rf_wdata;

  for (genvar k = 0; k < 4; k++) begin : gen_hist
    /* verilator lint_off UNUSEDSIGNAL */
    logic [5:0] collect_index;
    /* verilator lint_on UNUSEDSIGNAL */

    hle_histogram_lane u_lane (
      .clk           (core_clk),
      .rst_n         (core_rst_n),
      .count_valid   (hist_valid[k]),
      .count_symbol  (hist_symbol[k]),
      .collect_start (hist_collect),
      .collect_valid (collect_valid[k]),
      .collect_data  (collect_data[k]),
      .collect_index (collect_index),
      .clear_start   (hist_clear),
      .busy          (lane_busy[k]),
      .rf_ren        (rf_ren[k]),
      .rf_raddr      (rf_raddr[k]),
      .rf_rdata      (rf_rdata[k]),
      .rf_wen        (rf_wen[k]),
      .rf_waddr      (rf_waddr[k]),
      .rf_wdata      (rf_wdata[k])
    );
  end

  hle_regfile_64x64 u_hist0 (
    .clk             (core_clk),
    .scan_en         (scan_en),
    .read_enable     (rf_ren[0]),
    .read_address    (rf_raddr[0]),
    .read_data       (rf_rdata[0]),
    .write_enable    (rf_wen[0]),
    .write_address   (rf_waddr[0]),
    .write_data      (rf_wdata[0]),
    .bist_select     (bist_select),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_address    (bist_address),
    .bist_data_one   (bist_data_one),
    .bist_compare    (bist_compare),
    .bist_clear_fail (bist_clear_fail),
    .fail            (collar_fail[4])
  );

  hle_regfile_64x64 u_hist1 (
    .clk             (core_clk),
    .scan_en         (scan_en),
    .read_enable     (rf_ren[1]),
    .read_address    (rf_raddr[1]),
    .read_data       (rf_rdata[1]),
    .write_enable    (rf_wen[1]),
    .write_address   (rf_waddr[1]),
    .write_data      (rf_wdata[1]),
    .bist_select     (bist_select),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_address    (bist_address),
    .bist_data_one   (bist_data_one),
    .bist_compare    (bist_compare),
    .bist_clear_fail (bist_clear_fail),
    .fail            (collar_fail[5])
  );

  hle_regfile_64x64 u_hist2 (
    .clk             (core_clk),
    .scan_en         (scan_en),
    .read_enable     (rf_ren[2]),
    .read_address    (rf_raddr[2]),
    .read_data       (rf_rdata[2]),
    .write_enable    (rf_wen[2]),
    .write_address   (rf_waddr[2]),
    .write_data      (rf_wdata[2]),
    .bist_select     (bist_select),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_address    (bist_address),
    .bist_data_one   (bist_data_one),
    .bist_compare    (bist_compare),
    .bist_clear_fail (bist_clear_fail),
    .fail            (collar_fail[6])
  );

  hle_regfile_64x64 u_hist3 (
    .clk             (core_clk),
    .scan_en         (scan_en),
    .read_enable     (rf_ren[3]),
    .read_address    (rf_raddr[3]),
    .read_data       (rf_rdata[3]),
    .write_enable    (rf_wen[3]),
    .write_address   (rf_waddr[3]),
    .write_data      (rf_wdata[3]),
    .bist_select     (bist_select),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_address    (bist_address),
    .bist_data_one   (bist_data_one),
    .bist_compare    (bist_compare),
    .bist_clear_fail (bist_clear_fail),
    .fail            (collar_fail[7])
  );

  // Table builder and its workspace
  logic            build_start;
  logic [13:0]     build_length;
  logic [13:0]     build_threshold;
  logic            collect_done;
  logic            tables_free;
  logic            table_we;
  logic [6:0]      table_address;
  logic [31:0]     table_data;
  logic            build_done;
  logic [1:0]      build_kind;
  logic [7:0]      build_symbol;
  logic            desc_free;
  logic            desc_done;
  logic            desc_ok;
  logic [7:0]      desc_length;
  logic            desc_read_valid;
  logic [3:0]      desc_read_address;
  logic [63:0]     desc_read_data;
  logic            builder_idle;
  logic            ws_ce;
  logic            ws_we;
  logic [5:0]      ws_address;
  logic [255:0]    ws_wdata;
  logic [255:0]    ws_rdata;

  hle_table_builder #(
    .SORT_WIDTH (SORT_WIDTH)
  ) u_builder (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .build_start       (build_start),
    .build_length      (build_length),
    .build_threshold   (build_threshold),
    .hist_collect      (hist_collect),
    .collect_valid     (collect_valid),
    .collect_data      (collect_data),
    .collect_done      (collect_done),
    .tables_free       (tables_free),
    .table_we          (table_we),
    .table_address     (table_address),
    .table_data        (table_data),
    .build_done        (build_done),
    .build_kind        (build_kind),
    .build_symbol      (build_symbol),
    .desc_free         (desc_free),
    .desc_done         (desc_done),
    .desc_ok           (desc_ok),
    .desc_length       (desc_length),
    .desc_read_valid   (desc_read_valid),
    .desc_read_address (desc_read_address),
    .desc_read_data    (desc_read_data),
    .idle              (builder_idle),
    .ws_ce             (ws_ce),
    .ws_we             (ws_we),
    .ws_address        (ws_address),
    .ws_wdata          (ws_wdata),
    .ws_rdata          (ws_rdata)
  );

  hle_sram_64x256 u_workspace (
    .clk             (core_clk),
    .scan_en         (scan_en),
    .ce              (ws_ce),
    .we              (ws_we),
    .address         (ws_address),
    .wdata           (ws_wdata),
    .rdata           (ws_rdata),
    .bist_select     (bist_select),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_address    (bist_address),
    .bist_data_one   (bist_data_one),
    .bist_compare    (bist_compare),
    .bist_clear_fail (bist_clear_fail),
    .fail            (collar_fail[12])
  );

  // Literal fetch and the literal buffers
  logic [1:0]        lb_ce;
  logic [1:0]        lb_we;
  logic [1:0][7:0]   lb_address;
  logic [1:0][255:0] lb_wdata;
  logic [1:0][255:0] lb_rdata;
  logic              encode_start;
  logic [13:0]       encode_length;
  logic              encode_lit_half;
  logic              encode_str_half;
  logic [3:0]        fetch_valid;
  logic [3:0][7:0]   fetch_byte;
  logic [3:0]        fetch_last;
  logic [3:0]        fetch_ready;
  logic              raw_read_valid;
  logic              raw_read_buffer;
  logic [7:0]        raw_read_address;
  logic              raw_read_ready;
  logic              raw_data_valid;
  logic [255:0]      raw_data;
  logic              fetch_idle;

  hle_literal_fetch u_fetch (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .lit_wr_valid     (lit_wr_valid),
    .lit_wr_buffer    (lit_wr_buffer),
    .lit_wr_address   (lit_wr_address),
    .lit_wr_data      (lit_wr_data),
    .lb_ce            (lb_ce),
    .lb_we            (lb_we),
    .lb_address       (lb_address),
    .lb_wdata         (lb_wdata),
    .lb_rdata         (lb_rdata),
    .encode_start     (encode_start),
    .encode_length    (encode_length),
    .encode_lit_half  (encode_lit_half),
    .lane_valid       (fetch_valid),
    .lane_byte        (fetch_byte),
    .lane_last        (fetch_last),
    .lane_ready       (fetch_ready),
    .raw_read_valid   (raw_read_valid),
    .raw_read_buffer  (raw_read_buffer),
    .raw_read_address (raw_read_address),
    .raw_read_ready   (raw_read_ready),
    .raw_data_valid   (raw_data_valid),
    .raw_data         (raw_data),
    .idle             (fetch_idle)
  );

  hle_sram_256x256 u_lit_buf0 (
    .clk             (core_clk),
    .scan_en         (scan_en),
    .ce              (lb_ce[0]),
    .we              (lb_we[0]),
    .address         (lb_address[0]),
    .wdata           (lb_wdata[0]),
    .rdata           (lb_rdata[0]),
    .bist_select     (bist_select),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_address    (bist_address),
    .bist_data_one   (bist_data_one),
    .bist_compare    (bist_compare),
    .bist_clear_fail (bist_clear_fail),
    .fail            (collar_fail[0])
  );

  hle_sram_256x256 u_lit_buf1 (
    .clk             (core_clk),
    .scan_en         (scan_en),
    .ce              (lb_ce[1]),
    .we              (lb_we[1]),
    .address         (lb_address[1]),
    .wdata           (lb_wdata[1]),
    .rdata           (lb_rdata[1]),
    .bist_select     (bist_select),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_address    (bist_address),
    .bist_data_one   (bist_data_one),
    .bist_compare    (bist_compare),
    .bist_clear_fail (bist_clear_fail),
    .fail            (collar_fail[1])
  );

  // Encode lanes and their code tables
  logic [3:0]         lane_done;
  logic [3:0][11:0]   lane_stream_bytes;
  logic [3:0]         lane_overflow;
  logic [3:0]         str_wr_valid;
  logic [3:0][7:0]    str_wr_address;
  logic [3:0][255:0]  str_wr_data;
  logic [3:0]         str_wr_ready;

  logic [3:0]       ct_ce;
  logic [3:0]       ct_we;
  logic [3:0][7:0]  ct_address;
  logic [3:0][31:0] ct_wdata;
  logic [3:0][31:0] ct_rdata;

  for (genvar k = 0; k < 4; k++) begin : gen_encode
    hle_encode_lane #(
      .LANE (k)
    ) u_lane (
      .clk             (core_clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .encode_start    (encode_start),
      .encode_str_half (encode_str_half),
      .encode_length   (encode_length),
      .lane_valid      (fetch_valid[k]),
      .lane_byte       (fetch_byte[k]),
      .lane_last       (fetch_last[k]),
      .lane_ready      (fetch_ready[k]),
      .table_we        (table_we),
      .table_address   (table_address),
      .table_data      (table_data),
      .ct_ce           (ct_ce[k]),
      .ct_we           (ct_we[k]),
      .ct_address      (ct_address[k]),
      .ct_wdata        (ct_wdata[k]),
      .ct_rdata        (ct_rdata[k]),
      .str_wr_valid    (str_wr_valid[k]),
      .str_wr_address  (str_wr_address[k]),
      .str_wr_data     (str_wr_data[k]),
      .str_wr_ready    (str_wr_ready[k]),
      .lane_done       (lane_done[k]),
      .stream_bytes    (lane_stream_bytes[k]),
      .overflow        (lane_overflow[k])
    );
  end

  hle_sram_256x32 u_code_table0 (
    .clk             (core_clk),
    .scan_en         (scan_en),
    .ce              (ct_ce[0]),
    .we              (ct_we[0]),
    .address         (ct_address[0]),
    .wdata           (ct_wdata[0]),
    .rdata           (ct_rdata[0]),
    .bist_select     (bist_select),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_address    (bist_address),
    .bist_data_one   (bist_data_one),
    .bist_compare    (bist_compare),
    .bist_clear_fail (bist_clear_fail),
    .fail            (collar_fail[8])
  );

  hle_sram_256x32 u_code_table1 (
    .clk             (core_clk),
    .scan_en         (scan_en),
    .ce              (ct_ce[1]),
    .we              (ct_we[1]),
    .address         (ct_address[1]),
    .wdata           (ct_wdata[1]),
    .rdata           (ct_rdata[1]),
    .bist_select     (bist_select),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_address    (bist_address),
    .bist_data_one   (bist_data_one),
    .bist_compare    (bist_compare),
    .bist_clear_fail (bist_clear_fail),
    .fail            (collar_fail[9])
  );

  hle_sram_256x32 u_code_table2 (
    .clk             (core_clk),
    .scan_en         (scan_en),
    .ce              (ct_ce[2]),
    .we              (ct_we[2]),
    .address         (ct_address[2]),
    .wdata           (ct_wdata[2]),
    .rdata           (ct_rdata[2]),
    .bist_select     (bist_select),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_address    (bist_address),
    .bist_data_one   (bist_data_one),
    .bist_compare    (bist_compare),
    .bist_clear_fail (bist_clear_fail),
    .fail            (collar_fail[10])
  );

  hle_sram_256x32 u_code_table3 (
    .clk             (core_clk),
    .scan_en         (scan_en),
    .ce              (ct_ce[3]),
    .we              (ct_we[3]),
    .address         (ct_address[3]),
    .wdata           (ct_wdata[3]),
    .rdata           (ct_rdata[3]),
    .bist_select     (bist_select),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_address    (bist_address),
    .bist_data_one   (bist_data_one),
    .bist_compare    (bist_compare),
    .bist_clear_fail (bist_clear_fail),
    .fail            (collar_fail[11])
  );

  // Stream ports and the stream buffers
  logic [1:0]        fmt_read_valid;
  logic [1:0][7:0]   fmt_read_address;
  logic [1:0]        fmt_read_ready;
  logic [1:0]        fmt_data_valid;
  logic [1:0][255:0] fmt_data;

  logic [1:0]        sb_ce;
  logic [1:0]        sb_we;
  logic [1:0][7:0]   sb_address;
  logic [1:0][255:0] sb_wdata;
  logic [1:0][255:0] sb_rdata;

  for (genvar p = 0; p < 2; p++) begin : gen_stream
    hle_stream_port u_port (
      .clk              (core_clk),
      .rst_n            (core_rst_n),
      .str_wr_valid     (str_wr_valid[2*p +: 2]),
      .str_wr_address   (str_wr_address[2*p +: 2]),
      .str_wr_data      (str_wr_data[2*p +: 2]),
      .str_wr_ready     (str_wr_ready[2*p +: 2]),
      .fmt_read_valid   (fmt_read_valid[p]),
      .fmt_read_address (fmt_read_address[p]),
      .fmt_read_ready   (fmt_read_ready[p]),
      .fmt_data_valid   (fmt_data_valid[p]),
      .fmt_data         (fmt_data[p]),
      .sb_ce            (sb_ce[p]),
      .sb_we            (sb_we[p]),
      .sb_address       (sb_address[p]),
      .sb_wdata         (sb_wdata[p]),
      .sb_rdata         (sb_rdata[p])
    );
  end

  hle_sram_256x256 u_str_buf0 (
    .clk             (core_clk),
    .scan_en         (scan_en),
    .ce              (sb_ce[0]),
    .we              (sb_we[0]),
    .address         (sb_address[0]),
    .wdata           (sb_wdata[0]),
    .rdata           (sb_rdata[0]),
    .bist_select     (bist_select),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_address    (bist_address),
    .bist_data_one   (bist_data_one),
    .bist_compare    (bist_compare),
    .bist_clear_fail (bist_clear_fail),
    .fail            (collar_fail[2])
  );

  hle_sram_256x256 u_str_buf1 (
    .clk             (core_clk),
    .scan_en         (scan_en),
    .ce              (sb_ce[1]),
    .we              (sb_we[1]),
    .address         (sb_address[1]),
    .wdata           (sb_wdata[1]),
    .rdata           (sb_rdata[1]),
    .bist_select     (bist_select),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_address    (bist_address),
    .bist_data_one   (bist_data_one),
    .bist_compare    (bist_compare),
    .bist_clear_fail (bist_clear_fail),
    .fail            (collar_fail[3])
  );

  // Formatter
  logic            fmt_valid;
  logic            fmt_ready;
  logic [2:0]      fmt_kind;
  logic [13:0]     fmt_length;
  logic [7:0]      fmt_symbol;
  logic            fmt_lit_half;
  logic            fmt_str_half;
  logic [3:0][11:0] fmt_stream_bytes;
  logic [7:0]      fmt_desc_length;
  logic [12:0]     fmt_bist_status;
  logic            fmt_done;
  logic            fmt_idle;

  hle_formatter u_formatter (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .fmt_valid         (fmt_valid),
    .fmt_ready         (fmt_ready),
    .fmt_kind          (fmt_kind),
    .fmt_length        (fmt_length),
    .fmt_symbol        (fmt_symbol),
    .fmt_lit_half      (fmt_lit_half),
    .fmt_str_half      (fmt_str_half),
    .fmt_stream_bytes  (fmt_stream_bytes),
    .fmt_desc_length   (fmt_desc_length),
    .fmt_bist_status   (fmt_bist_status),
    .fmt_done          (fmt_done),
    .idle              (fmt_idle),
    .desc_read_valid   (desc_read_valid),
    .desc_read_address (desc_read_address),
    .desc_read_data    (desc_read_data),
    .str_read_valid    (fmt_read_valid),
    .str_read_address  (fmt_read_address),
    .str_read_ready    (fmt_read_ready),
    .str_data_valid    (fmt_data_valid),
    .str_data          (fmt_data),
    .raw_read_valid    (raw_read_valid),
    .raw_read_buffer   (raw_read_buffer),
    .raw_read_address  (raw_read_address),
    .raw_read_ready    (raw_read_ready),
    .raw_data_valid    (raw_data_valid),
    .raw_data          (raw_data),
    .raw_words_read    (raw_words_read),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tkeep      (m_axis_tkeep),
    .m_axis_tuser      (m_axis_tuser),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tready     (m_axis_tready)
  );

  // Section control
  hle_section_control u_control (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .land_allow        (land_allow),
    .raw_hold          (raw_hold),
    .raw_hold_half     (raw_hold_half),
    .land_start        (land_start),
    .land_half         (land_half),
    .land_done         (land_done),
    .land_length       (land_length),
    .land_threshold    (land_threshold),
    .bist_accept       (bist_accept),
    .bist_request      (bist_request),
    .bist_release      (bist_release),
    .hist_clear        (hist_clear),
    .hist_busy         (|lane_busy),
    .build_start       (build_start),
    .build_length      (build_length),
    .build_threshold   (build_threshold),
    .collect_done      (collect_done),
    .tables_free       (tables_free),
    .build_done        (build_done),
    .build_kind        (build_kind),
    .build_symbol      (build_symbol),
    .desc_free         (desc_free),
    .desc_done         (desc_done),
    .desc_ok           (desc_ok),
    .desc_length       (desc_length),
    .builder_idle      (builder_idle),
    .encode_start      (encode_start),
    .encode_length     (encode_length),
    .encode_lit_half   (encode_lit_half),
    .encode_str_half   (encode_str_half),
    .fetch_idle        (fetch_idle),
    .lane_done         (lane_done),
    .lane_stream_bytes (lane_stream_bytes),
    .lane_overflow     (lane_overflow),
    .fmt_valid         (fmt_valid),
    .fmt_ready         (fmt_ready),
    .fmt_kind          (fmt_kind),
    .fmt_length        (fmt_length),
    .fmt_symbol        (fmt_symbol),
    .fmt_lit_half      (fmt_lit_half),
    .fmt_str_half      (fmt_str_half),
    .fmt_stream_bytes  (fmt_stream_bytes),
    .fmt_desc_length   (fmt_desc_length),
    .fmt_bist_status   (fmt_bist_status),
    .fmt_done          (fmt_done),
    .fmt_idle          (fmt_idle),
    .bist_start        (bist_start),
    .bist_finished     (bist_finished),
    .bist_status       (bist_status),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail)
  );

endmodule
