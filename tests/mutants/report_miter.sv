module report_miter (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_n,
  input  logic        rst_n_sampled,
  input  logic        scan_en,
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        push_last,
  input  logic        m_axis_tready
);

  logic [63:0] data_ref, data_mut;
  logic        valid_ref, valid_mut;
  logic        last_ref, last_mut;
  logic        room_ref, room_mut;
  logic        head_ref, head_mut;
  logic [3:0]  count_ref, count_mut;
  logic [3:0]  read_ref, read_mut;
  logic [3:0]  write_ref, write_mut;
  logic [60:0] entry_ref [16];
  logic [60:0] entry_mut [16];

  // The count, pointers, head flag and entries are made ports by the proof script.
  report_ref u_ref (
    .clk, .rst, .rst_n, .rst_n_sampled, .scan_en, .push, .push_data, .push_last,
    .room         (room_ref),
    .m_axis_tdata (data_ref),
    .m_axis_tvalid(valid_ref),
    .m_axis_tlast (last_ref),
    .m_axis_tready,
    .count        (count_ref),
    .read_pointer (read_ref),
    .write_pointer(write_ref),
    .head_valid   (head_ref),
    .\g_entry[0].entry (entry_ref[0]),
    .\g_entry[1].entry (entry_ref[1]),
    .\g_entry[2].entry (entry_ref[2]),
    .\g_entry[3].entry (entry_ref[3]),
    .\g_entry[4].entry (entry_ref[4]),
    .\g_entry[5].entry (entry_ref[5]),
    .\g_entry[6].entry (entry_ref[6]),
    .\g_entry[7].entry (entry_ref[7]),
    .\g_entry[8].entry (entry_ref[8]),
    .\g_entry[9].entry (entry_ref[9]),
    .\g_entry[10].entry (entry_ref[10]),
    .\g_entry[11].entry (entry_ref[11]),
    .\g_entry[12].entry (entry_ref[12]),
    .\g_entry[13].entry (entry_ref[13]),
    .\g_entry[14].entry (entry_ref[14]),
    .\g_entry[15].entry (entry_ref[15])
  );

  report_mut u_mut (
    .clk, .rst, .rst_n, .rst_n_sampled, .scan_en, .push, .push_data, .push_last,
    .room         (room_mut),
    .m_axis_tdata (data_mut),
    .m_axis_tvalid(valid_mut),
    .m_axis_tlast (last_mut),
    .m_axis_tready,
    .count        (count_mut),
    .read_pointer (read_mut),
    .write_pointer(write_mut),
    .head_valid   (head_mut),
    .\g_entry[0].entry (entry_mut[0]),
    .\g_entry[1].entry (entry_mut[1]),
    .\g_entry[2].entry (entry_mut[2]),
    .\g_entry[3].entry (entry_mut[3]),
    .\g_entry[4].entry (entry_mut[4]),
    .\g_entry[5].entry (entry_mut[5]),
    .\g_entry[6].entry (entry_mut[6]),
    .\g_entry[7].entry (entry_mut[7]),
    .\g_entry[8].entry (entry_mut[8]),
    .\g_entry[9].entry (entry_mut[9]),
    .\g_entry[10].entry (entry_mut[10]),
    .\g_entry[11].entry (entry_mut[11]),
    .\g_entry[12].entry (entry_mut[12]),
    .\g_entry[13].entry (entry_mut[13]),
    .\g_entry[14].entry (entry_mut[14]),
    .\g_entry[15].entry (entry_mut[15])
  );

  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  // INTERFACE
  // The sequencer pushes only with room. Allowing a push on a popping edge as well covers
  // the FIFO's own contract, which is weaker.
  always_comb begin
    if (!started) assume (rst);
    if (started) assume (!push || room_ref || (valid_ref && m_axis_tready));
  end

  // EQUAL PORTS AND STATE
  // The head register is compared only while it holds a beat, and entry 14 only while it is
  // between the read and write pointers.
  always_comb begin
    if (started) begin
      assert (valid_ref == valid_mut);
      assert (room_ref == room_mut);
      if (head_ref || valid_ref) assert (data_ref == data_mut);
      if (head_ref || valid_ref) assert (last_ref == last_mut);
      assert (head_ref == head_mut);
      assert (count_ref == count_mut);
      assert (read_ref == read_mut);
      assert (write_ref == write_mut);
      for (int j = 0; j < 16; j++) begin
        if (4'(j - read_ref) < count_ref) assert (entry_ref[j] == entry_mut[j]);
      end
    end
  end

  // STRENGTHENING
  always_comb begin
    if (started) begin
      assert (write_ref - read_ref == count_ref);
      assert (count_ref != 4'd15 || head_ref);
      assert (room_ref == !(head_ref && count_ref == 4'd15));
    end
  end

endmodule
