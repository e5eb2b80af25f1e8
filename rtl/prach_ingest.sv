// Sample and configuration stream slave with the capture writes and configuration registers.
module prach_ingest (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_n,
  input  logic        rst_n_sampled,
  input  logic        scan_en,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,
  output logic        s_axis_tready,

  input  logic        processor_idle,
  output logic        swap,

  output logic        capture_we,
  output logic [1:0]  capture_pair,
  output logic [7:0]  capture_addr,
  output logic [63:0] capture_wdata,

  output logic [2:0]  root_count,
  output logic [7:0]  root [4],
  output logic [6:0]  ncs,
  output logic [1:0]  pass_limit,
  output logic [15:0] scale,
  output logic [31:0] power_floor,
  output logic [15:0] occasion_number,
  output logic        config_error,
  output logic        sample_error
);

  localparam logic [7:0] LAST_WORD = 8'd138;

  logic        beat;
  logic        capture_clk;
  logic        staging_clk;
  logic        config_clk;
  logic        process_clk;

  logic        in_packet;      // the next beat continues a packet
  logic        config_packet;
  logic        dropping;       // beats are discarded up to the next tlast
  logic [7:0]  word;
  logic [1:0]  pair;
  logic        next_in_packet;
  logic        next_config_packet;
  logic        next_dropping;
  logic [7:0]  next_word;
  logic [1:0]  next_pair;
  logic        sample_beat;
  logic        config_first;
  logic        config_second;
  logic        final_word;
  logic        sample_done;
  logic        sample_drop;
  logic        config_drop;
  logic        config_apply;
  logic        hold_final;
  logic        port_open;

  logic [2:0]  staged_root_count;
  logic [7:0]  staged_root [4];
  logic [6:0]  staged_ncs;
  logic [1:0]  staged_pass_limit;
  logic        staged_legal;
  logic [3:0]  root_legal;
  logic        ncs_legal;

  logic [2:0]  active_root_count;
  logic [7:0]  active_root [4];
  logic [6:0]  active_ncs;
  logic [1:0]  active_pass_limit;
  logic [15:0] active_scale;
  logic [31:0] active_power_floor;
  logic [15:0] occasion_count;
  logic        config_flag;
  logic        sample_flag;

  assign beat = s_axis_tvalid & s_axis_tready;

  // BEAT CLASSIFICATION
  assign config_first = ~in_packet & s_axis_tuser;
  assign config_second = in_packet & ~dropping & config_packet;
  assign sample_beat = (~in_packet & ~s_axis_tuser) | (in_packet & ~dropping & ~config_packet);
  assign final_word = (pair == 2'd3) & (word == LAST_WORD);

  assign sample_done = beat & sample_beat & final_word & s_axis_tlast;
  assign sample_drop = beat & sample_beat & (final_word ^ s_axis_tlast);
  assign config_drop = beat & ((config_first & s_axis_tlast)
                             | (config_second & ~(s_axis_tlast & staged_legal)));
  assign config_apply = beat & config_second & s_axis_tlast & staged_legal;

  // PACKET STATE
  // Every packet starts at word 0 of pair 0, because a tlast clears the position and a
  // configuration packet never moves it.
  always_comb begin
    next_in_packet = in_packet;
    next_config_packet = config_packet;
    next_dropping = dropping;
    next_word = word;
    next_pair = pair;
    if (beat) begin
      next_in_packet = ~s_axis_tlast;
      next_config_packet = in_packet ? config_packet : s_axis_tuser;
      next_dropping = ~s_axis_tlast & (dropping | config_second | (sample_beat & final_word));
      if (s_axis_tlast) begin
        next_word = 8'd0;
        next_pair = 2'd0;
      end else if (sample_beat) begin
        next_word = (word == LAST_WORD) ? 8'd0 : word + 8'd1;
        next_pair = (word == LAST_WORD) ? pair + 2'd1 : pair;
      end
    end
  end

  prach_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (beat),
    .test_enable(scan_en),
    .reset      (rst),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (rst) begin
      in_packet <= 1'b0;
      config_packet <= 1'b0;
      dropping <= 1'b0;
      word <= 8'd0;
      pair <= 2'd0;
    end else begin
      in_packet <= next_in_packet;
      config_packet <= next_config_packet;
      dropping <= next_dropping;
      word <= next_word;
      pair <= next_pair;
    end
  end

  // CAPTURE WRITE
  always_ff @(posedge capture_clk) begin
    capture_addr <= word;
    capture_pair <= pair;
    capture_wdata <= s_axis_tdata;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_we <= 1'b0;
      swap <= 1'b0;
    end else begin
      capture_we <= beat & sample_beat;
      swap <= sample_done;
    end
  end

  // READY
  // The final beat of a sample packet waits for the processor, which stays idle until the
  // swap that this beat causes, so the idle flag of this cycle is valid for the next edge.
  assign port_open = rst_n & rst_n_sampled & ~rst;
  assign hold_final = next_in_packet
                    & ~next_dropping
                    & ~next_config_packet
                    & (next_pair == 2'd3)
                    & (next_word == LAST_WORD);

  always_ff @(posedge clk) begin
    s_axis_tready <= port_open & ~(beat & s_axis_tlast) & (~hold_final | processor_idle);
  end

  // CONFIGURATION STAGING
  prach_clock_gate u_staging_gate (
    .clk        (clk),
    .enable     (beat & config_first),
    .test_enable(scan_en),
    .reset      (rst),
    .gated_clk  (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staged_root_count <= s_axis_tdata[2:0];
    staged_root[0] <= s_axis_tdata[15:8];
    staged_root[1] <= s_axis_tdata[23:16];
    staged_root[2] <= s_axis_tdata[31:24];
    staged_root[3] <= s_axis_tdata[39:32];
    staged_ncs <= s_axis_tdata[46:40];
    staged_pass_limit <= s_axis_tdata[49:48];
  end

  // LEGALITY
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      root_legal[i] = (staged_root[i] != 8'd0) & (staged_root[i] <= 8'd138);
    end
  end

  always_comb begin
    case (staged_ncs)
      7'd0, 7'd2, 7'd4, 7'd6, 7'd8, 7'd10, 7'd12, 7'd13: ncs_legal = 1'b1;
      7'd15, 7'd17, 7'd19, 7'd23, 7'd27, 7'd34, 7'd46, 7'd69: ncs_legal = 1'b1;
      default: ncs_legal = 1'b0;
    endcase
  end

  assign staged_legal = (staged_root_count != 3'd0)
                      & (staged_root_count <= 3'd4)
                      & root_legal[0]
                      & (root_legal[1] | (staged_root_count < 3'd2))
                      & (root_legal[2] | (staged_root_count < 3'd3))
                      & (root_legal[3] | (staged_root_count < 3'd4))
                      & ncs_legal;

  // CONFIGURATION IN FORCE
  prach_clock_gate u_config_gate (
    .clk        (clk),
    .enable     (config_apply),
    .test_enable(scan_en),
    .reset      (rst),
    .gated_clk  (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      active_root_count <= 3'd1;
      active_root[0] <= 8'd1;
      active_root[1] <= 8'd1;
      active_root[2] <= 8'd1;
      active_root[3] <= 8'd1;
      active_ncs <= 7'd13;
      active_pass_limit <= 2'd0;
      active_scale <= 16'h0800;
      active_power_floor <= 32'd0;
    end else begin
      active_root_count <= staged_root_count;
      active_root <= staged_root;
      active_ncs <= staged_ncs;
      active_pass_limit <= staged_pass_limit;
      active_scale <= s_axis_tdata[15:0];
      active_power_floor <= s_axis_tdata[47:16];
    end
  end

  // ERROR FLAGS
  // A drop cannot coincide with the swap, which falls in the ready gap after a last beat.
  always_ff @(posedge clk) begin
    if (rst) begin
      config_flag <= 1'b0;
      sample_flag <= 1'b0;
    end else if (swap) begin
      config_flag <= 1'b0;
      sample_flag <= 1'b0;
    end else begin
      config_flag <= config_flag | config_drop;
      sample_flag <= sample_flag | sample_drop;
    end
  end

  // PROCESS SET CONFIGURATION
  prach_clock_gate u_process_gate (
    .clk        (clk),
    .enable     (swap),
    .test_enable(scan_en),
    .reset      (rst),
    .gated_clk  (process_clk)
  );

  always_ff @(posedge process_clk) begin
    if (rst) begin
      occasion_count <= 16'd0;
    end else begin
      occasion_count <= occasion_count + 16'd1;
    end
  end

  always_ff @(posedge process_clk) begin
    root_count <= active_root_count;
    root <= active_root;
    ncs <= active_ncs;
    pass_limit <= active_pass_limit;
    scale <= active_scale;
    power_floor <= active_power_floor;
    occasion_number <= occasion_count;
    config_error <= config_flag;
    sample_error <= sample_flag;
  end

endmodule
