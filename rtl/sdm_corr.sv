// Correlator

module sdm_corr #(
  parameter int CORR_LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        corr_go,
  input  logic [7:0]  corr_sequence,
  output logic        corr_start,
  output logic        corr_done,
  output logic        corr_read,
  output logic [1:0]  corr_read_core,
  output logic [8:0]  corr_read_address,
  input  logic [31:0] corr_read_data,
  input  logic        reference_enable,
  input  logic        reference_write,
  input  logic [8:0]  reference_address,
  input  logic [31:0] reference_write_data,
  output logic [31:0] reference_read_data,
  output logic        strain_valid,
  output logic [15:0] strain,
  output logic        strain_edge,
  output logic [1:0]  strain_core,
  output logic [3:0]  strain_segment,
  output logic [7:0]  strain_sequence,
  output logic        idle,
  output logic [15:0] busy_cycles,
  output logic        busy_update
);

  localparam int PASSES = (15 + CORR_LANES - 1) / CORR_LANES;
  localparam int RESULTS = PASSES * CORR_LANES;
  localparam logic [1:0] LAST_PASS = 2'(PASSES - 1);

  localparam logic [1:0] SLOT_IDLE = 2'd0;
  localparam logic [1:0] SLOT_LOAD = 2'd1;
  localparam logic [1:0] SLOT_PASS = 2'd2;

  localparam logic [1:0] SWEEP_NONE = 2'd0;
  localparam logic [1:0] SWEEP_ISSUING = 2'd1;
  localparam logic [1:0] SWEEP_FLUSHING = 2'd2;

  logic [1:0]  slot_kind;
  logic [1:0]  slot_pass;
  logic [4:0]  slot_count;
  logic        slot_parity;
  logic [1:0]  next_kind;
  logic [1:0]  next_pass;
  logic [1:0]  decided_kind;
  logic [1:0]  decided_pass;
  logic        decide;
  logic        slot_end;
  logic        stalled;
  logic [4:0]  count_next;
  logic [1:0]  kind_next;

  logic [1:0]  sweep_state;
  logic [7:0]  sweep_sequence;
  logic [5:0]  load_job;
  logic        start_now;
  logic [3:0]  job_segment;
  logic [1:0]  job_core;
  logic [7:0]  job_sequence;
  logic        job_final;
  logic [15:0] busy_count;

  logic        read_load;
  logic [4:0]  read_point;
  logic        read_final;
  logic [3:0]  segment_reversed;

  logic [31:0] input_word;
  logic [15:0] real_size;
  logic [15:0] imag_size;
  logic [15:0] larger;
  logic [15:0] smaller;
  logic [15:0] magnitude;

  logic        array_enable;
  logic [15:0] magnitude_clock;
  logic [15:0] magnitude_head;
  logic [CORR_LANES-1:0] lane_clock;

  logic        reference_current;
  logic [1:0]  reference_kind;
  logic [1:0]  reference_pass;
  logic        reference_parity;
  logic [4:0]  reference_point;
  logic [6:0]  pass_shift;
  logic [6:0]  reference_offset;
  logic        reference_on;
  logic        reference_masked;
  logic        reference_fetch;
  logic        reference_read;
  logic [8:0]  reference_word;
  logic        fetch_held;
  logic [31:0] reference_data;
  logic [31:0] reference_port_data;
  logic [2:0]  weight_valid;
  logic [1:0]  weight_byte [3];
  logic [2:0]  weight_tag;
  logic [2:0]  weight_first;
  logic [2:0]  weight_last;
  logic [7:0]  weight_selected;

  logic [7:0]  chain_weight [CORR_LANES + 1];
  logic        chain_tag [CORR_LANES + 1];
  logic        chain_first [CORR_LANES + 1];
  logic        chain_last [CORR_LANES + 1];
  logic [CORR_LANES-1:0] lane_done;
  logic [28:0] lane_total [CORR_LANES];
  logic        any_done;
  logic [28:0] done_total;
  logic        result_valid;
  logic [28:0] result;
  logic        peak_idle;
  logic        parity_next;

  // Decide the next slot at count 25, six cycles before it starts, so that its reads go out in time
  assign decide = slot_count == 5'd25;
  assign slot_end = slot_count == 5'd31;
  assign stalled = slot_kind == SLOT_IDLE && decide && sweep_state != SWEEP_ISSUING;

  always_comb begin
    decided_kind = SLOT_IDLE;
    decided_pass = 2'd0;
    if (slot_kind == SLOT_LOAD) begin
      decided_kind = SLOT_PASS;
    end else if (slot_kind == SLOT_PASS && slot_pass != LAST_PASS) begin
      decided_kind = SLOT_PASS;
      decided_pass = slot_pass + 2'd1;
    end else if (sweep_state == SWEEP_ISSUING) begin
      decided_kind = SLOT_LOAD;
    end
  end

  // Run 32-cycle slots, resting at count 25 of an idle slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_kind <= SLOT_IDLE;
      slot_pass <= 2'd0;
      slot_count <= 5'd25;
      slot_parity <= 1'b0;
      next_kind <= SLOT_IDLE;
      next_pass <= 2'd0;
    end else begin
      if (!stalled) begin
        slot_count <= slot_count + 5'd1;
      end
      if (decide && !stalled) begin
        next_kind <= decided_kind;
        next_pass <= decided_pass;
      end
      if (slot_end) begin
        slot_kind <= next_kind;
        slot_pass <= next_pass;
        slot_parity <= !slot_parity;
      end
    end
  end

  // Take a transformed half and walk its 64 segment-core jobs
  assign start_now = sweep_state == SWEEP_NONE && corr_go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_state <= SWEEP_NONE;
      load_job <= 6'd0;
      corr_start <= 1'b0;
      corr_done <= 1'b0;
    end else begin
      corr_start <= start_now;
      corr_done <= sweep_state == SWEEP_FLUSHING && slot_kind == SLOT_LOAD && slot_count == 5'd29;
      if (start_now) begin
        sweep_state <= SWEEP_ISSUING;
        load_job <= 6'd0;
      end else if (read_final) begin
        load_job <= load_job + 6'd1;
        if (load_job == 6'd63) begin
          sweep_state <= SWEEP_FLUSHING;
        end
      end else if (corr_done) begin
        sweep_state <= SWEEP_NONE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_now) begin
      sweep_sequence <= corr_sequence;
    end
    if (slot_end && next_kind == SLOT_LOAD) begin
      job_segment <= load_job[5:2];
      job_core <= load_job[1:0];
      job_sequence <= sweep_sequence;
      job_final <= load_job == 6'd63;
    end
  end

  // Issue point n of the loading job six cycles before it enters the magnitude file
  assign read_load = (slot_count <= 5'd25) ? slot_kind == SLOT_LOAD : next_kind == SLOT_LOAD;
  assign read_point = slot_count + 5'd6;
  assign read_final = read_load && read_point == 5'd31;
  assign segment_reversed = {load_job[2], load_job[3], load_job[4], load_job[5]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_read <= 1'b0;
    end else begin
      corr_read <= read_load;
    end
  end

  always_ff @(posedge clk) begin
    corr_read_core <= load_job[1:0];
    corr_read_address <= {read_point[4:1], segment_reversed, read_point[0]};
  end

  // Capture the read data on the third edge after the store samples the request
  // The request leaves here at edge -1, the bank address register takes it at 0, the SRAM at 1 and the bank read register at 2.
  always_ff @(posedge clk) begin
    input_word <= corr_read_data;
  end

  // Form max(|I|, |Q|) + 3 min(|I|, |Q|) / 8 over two stages
  assign real_size = input_word[15] ? 16'(-input_word[15:0]) : input_word[15:0];
  assign imag_size = input_word[31] ? 16'(-input_word[31:16]) : input_word[31:16];

  always_ff @(posedge clk) begin
    if (real_size >= imag_size) begin
      larger <= real_size;
      smaller <= imag_size;
    end else begin
      larger <= imag_size;
      smaller <= real_size;
    end
  end

  assign magnitude = larger + 16'(({1'b0, smaller, 1'b0} + {2'd0, smaller}) >> 3);

  // Stop the magnitude file and the lanes once an idle slot has drained them
  assign count_next = stalled ? slot_count : slot_count + 5'd1;
  assign kind_next = slot_end ? next_kind : slot_kind;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      array_enable <= 1'b0;
    end else begin
      array_enable <= !(kind_next == SLOT_IDLE && count_next >= 5'd25);
    end
  end

  // Shift new magnitudes in during a load and rotate them during the passes
  // The old job keeps streaming out of entry 0 while the next one loads, so the late lanes can finish.
  // Each bit is a ring of 32 entries with a clock gate of its own, because placement lays the file out by bit.
  for (genvar position = 0; position < 16; position++) begin : g_magnitude_bit
    logic [31:0] ring;

    sdm_icg u_bit_gate (
      .clk         (clk),
      .enable      (array_enable),
      .test_enable (scan_en),
      .gated_clk   (magnitude_clock[position])
    );

    always_ff @(posedge magnitude_clock[position]) begin
      ring <= {(slot_kind == SLOT_LOAD) ? magnitude[position] : ring[0], ring[31:1]};
    end

    assign magnitude_head[position] = ring[0];
  end

  // Issue reference bytes four cycles ahead, starting each pass at byte -L of lane 0's lag L
  assign reference_current = slot_count <= 5'd27;
  assign reference_kind = reference_current ? slot_kind : next_kind;
  assign reference_pass = reference_current ? slot_pass : next_pass;
  assign reference_parity = reference_current ? slot_parity : !slot_parity;
  assign reference_point = slot_count + 5'd4;
  assign pass_shift = 7'(reference_pass * CORR_LANES);
  assign reference_offset = {2'd0, reference_point} + 7'd7 - pass_shift;
  assign reference_on = reference_kind == SLOT_PASS;
  assign reference_masked = reference_offset[6];
  assign reference_fetch = reference_on && !reference_masked && (reference_offset[1:0] == 2'd0 || reference_point == 5'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_read <= 1'b0;
      fetch_held <= 1'b0;
      weight_valid <= 3'd0;
      weight_first <= 3'd0;
      weight_last <= 3'd0;
    end else begin
      reference_read <= reference_fetch;
      fetch_held <= reference_read;
      weight_valid <= {weight_valid[1:0], reference_on && !reference_masked};
      weight_first <= {weight_first[1:0], reference_on && reference_point == 5'd0};
      weight_last <= {weight_last[1:0], reference_on && reference_point == 5'd31};
    end
  end

  // Tag each byte with its slot parity, flipped where its index wrapped past 31
  always_ff @(posedge clk) begin
    reference_word <= {job_core, job_segment, reference_offset[4:2]};
    weight_byte[0] <= reference_offset[1:0];
    weight_byte[1] <= weight_byte[0];
    weight_byte[2] <= weight_byte[1];
    weight_tag <= {weight_tag[1:0], reference_parity ^ reference_offset[5]};
  end

  sdm_sram_512x32 u_reference (
    .clk              (clk),
    .test_enable      (scan_en),
    .port0_enable     (reference_enable),
    .port0_write      (reference_write),
    .port0_mask       (4'b1111),
    .port0_address    (reference_address),
    .port0_write_data (reference_write_data),
    .port0_read_data  (reference_read_data),
    .port1_enable     (reference_read),
    .port1_address    (reference_word),
    .port1_read_data  (reference_port_data)
  );

  always_ff @(posedge clk) begin
    if (fetch_held) begin
      reference_data <= reference_port_data;
    end
  end

  always_comb begin
    case (weight_byte[2])
      2'd0: weight_selected = reference_data[7:0];
      2'd1: weight_selected = reference_data[15:8];
      2'd2: weight_selected = reference_data[23:16];
      default: weight_selected = reference_data[31:24];
    endcase
  end

  assign chain_weight[0] = weight_valid[2] ? weight_selected : 8'd0;
  assign chain_tag[0] = weight_tag[2];
  assign chain_first[0] = weight_first[2];
  assign chain_last[0] = weight_last[2];

  // Pass the bytes down the lanes, one lane a cycle, against the broadcast magnitude
  assign parity_next = slot_parity ^ slot_end;

  for (genvar lane = 0; lane < CORR_LANES; lane++) begin : g_lane
    sdm_icg u_lane_gate (
      .clk         (clk),
      .enable      (array_enable),
      .test_enable (scan_en),
      .gated_clk   (lane_clock[lane])
    );

    sdm_corr_lane u_lane (
      .clk         (lane_clock[lane]),
      .rst_n       (rst_n),
      .parity_next (parity_next),
      .magnitude   (magnitude_head),
      .weight_in   (chain_weight[lane]),
      .tag_in      (chain_tag[lane]),
      .first_in    (chain_first[lane]),
      .last_in     (chain_last[lane]),
      .weight_out  (chain_weight[lane + 1]),
      .tag_out     (chain_tag[lane + 1]),
      .first_out   (chain_first[lane + 1]),
      .last_out    (chain_last[lane + 1]),
      .done        (lane_done[lane]),
      .total       (lane_total[lane])
    );
  end

  // Collect the finished lag of the lane whose pass just ended
  always_comb begin
    any_done = 1'b0;
    done_total = 29'd0;
    for (int lane = 0; lane < CORR_LANES; lane++) begin
      any_done = any_done | lane_done[lane];
      done_total = done_total | (lane_done[lane] ? lane_total[lane] : 29'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= any_done;
    end
  end

  always_ff @(posedge clk) begin
    result <= done_total;
  end

  sdm_corr_peak #(
    .RESULTS (RESULTS)
  ) u_peak (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .result_valid    (result_valid),
    .result          (result),
    .job_segment     (job_segment),
    .job_core        (job_core),
    .job_sequence    (job_sequence),
    .strain_valid    (strain_valid),
    .strain          (strain),
    .strain_edge     (strain_edge),
    .strain_core     (strain_core),
    .strain_segment  (strain_segment),
    .strain_sequence (strain_sequence),
    .idle            (peak_idle)
  );

  // Count the load and pass cycles of each sweep
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_count <= 16'd0;
      busy_cycles <= 16'd0;
      busy_update <= 1'b0;
      idle <= 1'b0;
    end else begin
      busy_update <= 1'b0;
      if (slot_kind != SLOT_IDLE) begin
        busy_count <= busy_count + 16'd1;
      end
      if (slot_kind == SLOT_PASS && slot_pass == LAST_PASS && slot_end && job_final) begin
        busy_cycles <= busy_count + 16'd1;
        busy_count <= 16'd0;
        busy_update <= 1'b1;
      end
      idle <= sweep_state == SWEEP_NONE && slot_kind == SLOT_IDLE && decide && peak_idle;
    end
  end

endmodule
