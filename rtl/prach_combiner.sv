// Noncoherent sum of the antennas' delay powers into the power-delay profile, and its mean.
module prach_combiner (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        search_start,
  input  logic        lane_valid,
  input  logic [7:0]  lane_bin,
  input  logic [31:0] lane_power,
  output logic        lane_hold,
  output logic        root_ready,
  output logic [1:0]  root_slot,
  output logic [23:0] root_mean,
  input  logic [6:0]  pick_word,
  input  logic        pick_active,
  input  logic        peak_rd_req,
  input  logic [6:0]  peak_rd_addr,
  output logic [63:0] peak_rd_data,
  output logic        idle
);

  logic        gated_clk;
  logic        valid_1;
  logic        valid_2;
  logic        writing;     // the register file's input registers hold a write
  logic        pick_owed;   // the profile written last has not been taken by the peak picker yet
  logic        parked;

  // CLOCK GATE
  prach_clock_gate u_gate (
    .clk        (clk),
    .enable     (lane_valid | search_start | valid_1 | valid_2 | writing | root_ready
                 | pick_owed | pick_active | lane_hold | parked),
    .test_enable(scan_en),
    .reset      (rst),
    .gated_clk  (gated_clk)
  );

  // POSITION IN THE SEARCH
  logic [7:0] bin;        // next bin expected from the lane
  logic [2:0] antenna;
  logic [1:0] slot;
  logic       last_bin;

  assign last_bin = bin == 8'd255;

  always_ff @(posedge gated_clk) begin
    if (rst | search_start) begin
      bin <= '0;
      antenna <= '0;
      slot <= '0;
    end else if (lane_valid) begin
      bin <= bin + 8'd1;
      if (last_bin) begin
        antenna <= antenna + 3'd1;
        if (antenna == 3'd7) begin
          slot <= slot + 2'd1;
        end
      end
    end
  end

  // PROFILE READS
  // The odd bin of word w reads word w + 1 for the next pair, so that the stored word waits in
  // the read register. Antenna 0 reads nothing, because it writes the profile afresh.
  logic       prefetch;
  logic [6:0] prefetch_word;

  assign prefetch = lane_valid & bin[0] & (last_bin ? antenna != 3'd7 : antenna != 3'd0);
  assign prefetch_word = bin[7:1] + 7'd1;

  // DELAY STAGES
  // Powers are delayed by two cycles, which places both bins of word w between the arrival of
  // word w from the register file and that of word w + 1.
  logic        odd_1;
  logic        first_1;
  logic        last_1;
  logic        fresh_1;
  logic        final_1;
  logic [31:0] power_1;
  logic        odd_2;
  logic        first_2;
  logic        last_2;
  logic        fresh_2;
  logic        final_2;
  logic [31:0] power_2;
  logic [31:0] held_power;   // latest combined bin

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
    end else begin
      valid_1 <= lane_valid;
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (lane_valid) begin
      odd_1 <= bin[0];
      first_1 <= bin == 8'd0;
      last_1 <= last_bin;
      fresh_1 <= antenna == 3'd0;
      final_1 <= antenna == 3'd7;
      power_1 <= lane_power;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (valid_1) begin
      odd_2 <= odd_1;
      first_2 <= first_1;
      last_2 <= last_1;
      fresh_2 <= fresh_1;
      final_2 <= final_1;
      power_2 <= power_1;
    end
  end

  // SATURATING ADD
  logic [63:0] stored_word;
  logic [31:0] stored;
  logic [32:0] total;
  logic [31:0] combined;
  logic        write_due;    // stage 2 completes a word
  logic [6:0]  write_word;

  assign stored = odd_2 ? stored_word[63:32] : stored_word[31:0];
  assign total = {1'b0, stored} + {1'b0, power_2};
  assign combined = fresh_2 ? power_2 : (total[32] ? '1 : total[31:0]);
  assign write_due = valid_2 & odd_2;

  always_ff @(posedge gated_clk) begin
    if (rst | search_start) begin
      write_word <= '0;
    end else if (write_due) begin
      write_word <= write_word + 7'd1;
    end
  end

  // PARKED WRITE
  // A word of antenna 0 whose old value the peak picker has not taken waits here until it
  // has, so that the lane can run one word ahead of the picker. The parked word always leaves
  // before the next word completes, because the lane hold lets that word in only once the
  // parked one has been taken.
  logic        guard;        // the peak picker still owes reads of the previous profile
  logic [6:0]  taken;        // words of the previous profile taken by the peak picker
  logic        park;
  logic        unpark;
  logic        write_enable;
  logic [6:0]  parked_word;
  logic [63:0] parked_data;

  assign guard = pick_owed | pick_active;
  assign taken = pick_active ? pick_word : 7'd0;
  assign park = write_due & fresh_2 & guard & (taken <= write_word);
  assign unpark = parked & !write_due & (!guard | (taken > parked_word));
  assign write_enable = (write_due & !park) | unpark;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      parked <= 1'b0;
    end else if (park) begin
      parked <= 1'b1;
    end else if (unpark) begin
      parked <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (park) begin
      parked_word <= write_word;
      parked_data <= {combined, held_power};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      writing <= 1'b0;
    end else begin
      writing <= write_enable;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (valid_2) begin
      held_power <= combined;
    end
  end

  // PROFILE MEMORY
  prach_pdp_ram u_pdp (
    .clk          (gated_clk),
    .rst          (rst),
    .read_enable  (prefetch | peak_rd_req),
    .read_address (prefetch ? prefetch_word : peak_rd_addr),
    .read_data    (stored_word),
    .write_enable (write_enable),
    .write_address(unpark ? parked_word : write_word),
    .write_data   (unpark ? parked_data : {combined, held_power})
  );

  assign peak_rd_data = stored_word;

  // PROFILE SUM AND MEAN
  // Every value is unsigned, so saturating once per bin gives the same sum as saturating after
  // every addition.
  logic [31:0] profile_sum;
  logic [32:0] sum_next;

  assign sum_next = {1'b0, profile_sum} + {1'b0, combined};

  always_ff @(posedge gated_clk) begin
    if (valid_2 & final_2) begin
      if (first_2) begin
        profile_sum <= combined;
      end else begin
        profile_sum <= sum_next[32] ? '1 : sum_next[31:0];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      root_ready <= 1'b0;
    end else begin
      root_ready <= valid_2 & final_2 & last_2;
    end
  end

  // The slot counter has already moved on to the next root.
  always_ff @(posedge gated_clk) begin
    if (valid_2 & final_2 & last_2) begin
      root_slot <= slot - 2'd1;
    end
  end

  assign root_mean = profile_sum[31:8];

  // LANE HOLD
  // Antenna 0 of the next root may complete word w once word w - 1 has been taken, and its
  // last word only once the peak picker has finished, because antenna 1 then reads word 0.
  // The hold is a register, so it is decided a cycle ahead for the word of the next bin
  // expected, whose odd bin is the next lane output or the one after it.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      pick_owed <= 1'b0;
    end else if (lane_valid & last_bin & (antenna == 3'd7)) begin
      pick_owed <= 1'b1;
    end else if (pick_active) begin
      pick_owed <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      lane_hold <= 1'b0;
    end else begin
      lane_hold <= (antenna == 3'd0) & guard & ((taken < bin[7:1]) | (bin[7:1] == 7'd127));
    end
  end

  assign idle = !(valid_1 | valid_2 | writing | root_ready | parked);

  // CHECKS
  // Bins arrive in order, the read port belongs to the peak picker while it reads, a parked
  // word leaves before the next one completes, and antenna 0 writes only words that the peak
  // picker has taken.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!lane_valid || lane_bin == bin);
      assert (!(prefetch && (peak_rd_req || pick_active)));
      assert (!(park && parked));
      assert (!(write_enable && !unpark && fresh_2 && guard)
              || (pick_active && write_word < pick_word));
      assert (!(unpark && guard) || (pick_active && parked_word < pick_word));
    end
  end

endmodule
