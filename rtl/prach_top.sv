// PRACH preamble detector with successive interference cancellation for eight antennas.
module prach_top #(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // RESET
  // rst_n is sampled once, and the internal reset follows a cycle later. The stream handshakes
  // also take the raw and sampled rst_n, so that they close on the first low sample.
  logic rst_n_sampled;
  logic rst;

  always_ff @(posedge clk) begin
    rst_n_sampled <= rst_n;
    rst <= ~rst_n_sampled;
  end

  // The chains are stitched in the layout.
  assign scan_out = 16'd0;

  // INGEST
  logic        swap;
  logic        processor_idle;
  logic        capture_we;
  logic [1:0]  capture_pair;
  logic [7:0]  capture_addr;
  logic [63:0] capture_wdata;
  logic [2:0]  root_count;
  logic [7:0]  root [4];
  logic [6:0]  ncs;
  logic [1:0]  pass_limit;
  logic [15:0] scale;
  logic [31:0] power_floor;
  logic [15:0] occasion_number;
  logic        config_error;
  logic        sample_error;

  prach_ingest u_ingest (
    .clk            (clk),
    .rst            (rst),
    .rst_n          (rst_n),
    .rst_n_sampled  (rst_n_sampled),
    .scan_en        (scan_en),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tready  (s_axis_tready),
    .processor_idle (processor_idle),
    .swap           (swap),
    .capture_we     (capture_we),
    .capture_pair   (capture_pair),
    .capture_addr   (capture_addr),
    .capture_wdata  (capture_wdata),
    .root_count     (root_count),
    .root           (root),
    .ncs            (ncs),
    .pass_limit     (pass_limit),
    .scale          (scale),
    .power_floor    (power_floor),
    .occasion_number(occasion_number),
    .config_error   (config_error),
    .sample_error   (sample_error)
  );

  // BANKS
  logic        lane_req;
  logic [1:0]  lane_pair;
  logic [7:0]  lane_addr;
  logic [63:0] lane_rdata;
  logic        cancel_req;
  logic        cancel_we;
  logic [1:0]  cancel_pair;
  logic [7:0]  cancel_addr;
  logic [63:0] cancel_wdata;
  logic [63:0] cancel_rdata;

  prach_banks u_banks (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .swap         (swap),
    .capture_we   (capture_we),
    .capture_pair (capture_pair),
    .capture_addr (capture_addr),
    .capture_wdata(capture_wdata),
    .lane_req     (lane_req),
    .lane_pair    (lane_pair),
    .lane_addr    (lane_addr),
    .lane_rdata   (lane_rdata),
    .cancel_req   (cancel_req),
    .cancel_we    (cancel_we),
    .cancel_pair  (cancel_pair),
    .cancel_addr  (cancel_addr),
    .cancel_wdata (cancel_wdata),
    .cancel_rdata (cancel_rdata)
  );

  // SEQUENCER
  logic               ref_req;
  logic [7:0]         ref_root;
  logic [7:0]         ref_k;
  logic signed [15:0] ref_c_re;
  logic signed [15:0] ref_c_im;
  logic               advance;
  logic               in_valid;
  logic signed [15:0] in_r_re;
  logic signed [15:0] in_r_im;
  logic signed [15:0] in_c_re;
  logic signed [15:0] in_c_im;
  logic               lane_busy;
  logic               search_start;
  logic               lane_hold;
  logic               root_ready;
  logic [1:0]         root_slot;
  logic [23:0]        root_mean;
  logic               combiner_idle;
  logic               occasion_start;
  logic [1:0]         search_number;
  logic               cancel_mark;
  logic               peak_busy;
  logic [6:0]         detection_count;
  logic [1:0]         list_count;
  logic [7:0]         list_root [2];
  logic [7:0]         list_delay [2];
  logic               peak_report_valid;
  logic [63:0]        peak_report_data;
  logic               peak_report_ready;
  logic               cancel_start;
  logic               user_valid [2];
  logic               cancel_busy;
  logic [2:0]         pairs_done;
  logic               report_push;
  logic [63:0]        report_data;
  logic               report_last;
  logic               report_room;

  prach_sequencer u_sequencer (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .swap             (swap),
    .root_count       (root_count),
    .root             (root),
    .pass_limit       (pass_limit),
    .occasion_number  (occasion_number),
    .config_error     (config_error),
    .sample_error     (sample_error),
    .processor_idle   (processor_idle),
    .lane_req         (lane_req),
    .lane_pair        (lane_pair),
    .lane_addr        (lane_addr),
    .lane_rdata       (lane_rdata),
    .ref_req          (ref_req),
    .ref_root         (ref_root),
    .ref_k            (ref_k),
    .ref_c_re         (ref_c_re),
    .ref_c_im         (ref_c_im),
    .advance          (advance),
    .in_valid         (in_valid),
    .in_r_re          (in_r_re),
    .in_r_im          (in_r_im),
    .in_c_re          (in_c_re),
    .in_c_im          (in_c_im),
    .lane_busy        (lane_busy),
    .search_start     (search_start),
    .lane_hold        (lane_hold),
    .root_ready       (root_ready),
    .combiner_idle    (combiner_idle),
    .occasion_start   (occasion_start),
    .search_number    (search_number),
    .cancel_mark      (cancel_mark),
    .peak_busy        (peak_busy),
    .detection_count  (detection_count),
    .list_count       (list_count),
    .peak_report_valid(peak_report_valid),
    .peak_report_data (peak_report_data),
    .peak_report_ready(peak_report_ready),
    .cancel_start     (cancel_start),
    .user_valid       (user_valid),
    .cancel_busy      (cancel_busy),
    .pairs_done       (pairs_done),
    .report_push      (report_push),
    .report_data      (report_data),
    .report_last      (report_last),
    .report_room      (report_room)
  );

  // REFERENCE GENERATOR
  logic               user_req [2];
  logic [7:0]         user_ref_root [2];
  logic [7:0]         user_k [2];
  logic [7:0]         user_ref_delay [2];
  logic signed [15:0] user_x_re [2];
  logic signed [15:0] user_x_im [2];
  logic signed [15:0] user_w_re [2];
  logic signed [15:0] user_w_im [2];

  prach_refgen u_refgen (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .lane_req  (ref_req),
    .lane_root (ref_root),
    .lane_k    (ref_k),
    .lane_c_re (ref_c_re),
    .lane_c_im (ref_c_im),
    .user_req  (user_req),
    .user_root (user_ref_root),
    .user_k    (user_k),
    .user_delay(user_ref_delay),
    .user_x_re (user_x_re),
    .user_x_im (user_x_im),
    .user_w_re (user_w_re),
    .user_w_im (user_w_im)
  );

  // LANE
  logic        lane_valid;
  logic [7:0]  lane_bin;
  logic [31:0] lane_power;

  prach_lane u_lane (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .advance  (advance),
    .in_valid (in_valid),
    .in_r_re  (in_r_re),
    .in_r_im  (in_r_im),
    .in_c_re  (in_c_re),
    .in_c_im  (in_c_im),
    .out_valid(lane_valid),
    .out_bin  (lane_bin),
    .out_power(lane_power),
    .busy     (lane_busy)
  );

  // COMBINER
  logic [6:0]  pick_word;
  logic        pick_active;
  logic        peak_rd_req;
  logic [6:0]  peak_rd_addr;
  logic [63:0] peak_rd_data;

  prach_combiner u_combiner (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .search_start(search_start),
    .lane_valid  (lane_valid),
    .lane_bin    (lane_bin),
    .lane_power  (lane_power),
    .lane_hold   (lane_hold),
    .root_ready  (root_ready),
    .root_slot   (root_slot),
    .root_mean   (root_mean),
    .pick_word   (pick_word),
    .pick_active (pick_active),
    .peak_rd_req (peak_rd_req),
    .peak_rd_addr(peak_rd_addr),
    .peak_rd_data(peak_rd_data),
    .idle        (combiner_idle)
  );

  // PEAK PICKER
  prach_peak u_peak (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .occasion_start (occasion_start),
    .search_start   (search_start),
    .search_number  (search_number),
    .ncs            (ncs),
    .scale          (scale),
    .power_floor    (power_floor),
    .root           (root),
    .root_ready     (root_ready),
    .root_slot      (root_slot),
    .root_mean      (root_mean),
    .pick_active    (pick_active),
    .pick_word      (pick_word),
    .peak_rd_req    (peak_rd_req),
    .peak_rd_addr   (peak_rd_addr),
    .peak_rd_data   (peak_rd_data),
    .report_valid   (peak_report_valid),
    .report_data    (peak_report_data),
    .report_ready   (peak_report_ready),
    .busy           (peak_busy),
    .detection_count(detection_count),
    .list_count     (list_count),
    .list_root      (list_root),
    .list_delay     (list_delay),
    .cancel_mark    (cancel_mark)
  );

  // CANCELLER
  prach_canceller u_canceller (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .start     (cancel_start),
    .user_valid(user_valid),
    .user_root (list_root),
    .user_delay(list_delay),
    .busy      (cancel_busy),
    .pairs_done(pairs_done),
    .mem_req   (cancel_req),
    .mem_we    (cancel_we),
    .mem_pair  (cancel_pair),
    .mem_addr  (cancel_addr),
    .mem_wdata (cancel_wdata),
    .mem_rdata (cancel_rdata),
    .ref_req   (user_req),
    .ref_root  (user_ref_root),
    .ref_k     (user_k),
    .ref_delay (user_ref_delay),
    .ref_x_re  (user_x_re),
    .ref_x_im  (user_x_im),
    .ref_w_re  (user_w_re),
    .ref_w_im  (user_w_im)
  );

  // REPORT
  prach_report u_report (
    .clk          (clk),
    .rst          (rst),
    .rst_n        (rst_n),
    .rst_n_sampled(rst_n_sampled),
    .scan_en      (scan_en),
    .push         (report_push),
    .push_data    (report_data),
    .push_last    (report_last),
    .room         (report_room),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tready(m_axis_tready)
  );

endmodule
