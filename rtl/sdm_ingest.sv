// Sample capture and window

module sdm_ingest (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [55:0] smp_data,
  input  logic        smp_valid,
  input  logic        smp_sweep,
  input  logic        run,
  input  logic        window_bypass,
  input  logic        fill_free,
  output logic        capture_start,
  output logic        capture_abort,
  output logic        capture_done,
  output logic        sample_write,
  output logic [8:0]  sample_index,
  output logic [63:0] sample_data,
  output logic        capturing,
  output logic        sweep_dropped,
  output logic        sweep_aborted
);

  logic [55:0] port_data;
  logic        port_valid;
  logic        port_sweep;

  logic [8:0]  count;
  logic [7:0]  table_index;
  logic        table_down;
  logic [14:0] table_value;

  logic        sweep_seen;
  logic        begin_capture;
  logic        restart;
  logic        stop;
  logic        proceed;
  logic        last;
  logic        write;
  logic        turning;

  logic        write1;
  logic        start1;
  logic        abort1;
  logic        done1;
  logic [8:0]  index1;
  logic [55:0] sample1;
  logic [14:0] cosine1;
  logic        negative1;
  logic        bypass1;

  logic        write2;
  logic        start2;
  logic        abort2;
  logic        done2;
  logic        tag_clock2;
  logic [8:0]  index2;
  logic [55:0] sample2;
  logic        negative2;
  logic        bypass2;
  logic [3:0][21:0] low2;
  logic [3:0][20:0] high2;

  logic [30:0] flip;
  logic signed [30:0] round;
  logic        index_clock3;
  logic [3:0][15:0] result;

  // Register the sample bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_sweep <= 1'b0;
    end else begin
      port_valid <= smp_valid;
      port_sweep <= smp_sweep;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= smp_data;
  end

  // Decide what the registered sample does
  assign sweep_seen = port_valid & port_sweep & run;
  assign stop = capturing & ~run;
  assign restart = capturing & sweep_seen;
  assign begin_capture = ~capturing & sweep_seen & fill_free;
  assign proceed = capturing & run & port_valid & ~port_sweep;
  assign last = proceed & (count == 9'd511);
  assign write = begin_capture | restart | proceed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capturing <= 1'b0;
      sweep_dropped <= 1'b0;
      sweep_aborted <= 1'b0;
    end else begin
      capturing <= capturing ? (run & ~last) : begin_capture;
      sweep_dropped <= ~capturing & sweep_seen & ~fill_free;
      sweep_aborted <= stop | restart;
    end
  end

  // Count samples and walk the quarter-wave table index with them
  assign turning = (table_index == 8'd128) | (table_down & (table_index != 8'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 9'd0;
      table_index <= 8'd0;
      table_down <= 1'b0;
    end else if (begin_capture | restart) begin
      count <= 9'd1;
      table_index <= 8'd1;
      table_down <= 1'b0;
    end else if (proceed) begin
      count <= count + 9'd1;
      table_index <= turning ? table_index - 8'd1 : table_index + 8'd1;
      table_down <= turning;
    end
  end

  sdm_window_rom u_window_rom (
    .index (table_index),
    .value (table_value)
  );

  // Stage 1: sample, index and cosine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write1 <= 1'b0;
      start1 <= 1'b0;
      abort1 <= 1'b0;
      done1 <= 1'b0;
    end else begin
      write1 <= write;
      start1 <= begin_capture | restart;
      abort1 <= stop | restart;
      done1 <= last;
    end
  end

  // Sample 0 takes table entry 0 with a positive sign
  always_ff @(posedge clk) begin
    index1 <= proceed ? count : 9'd0;
    sample1 <= port_data;
    cosine1 <= proceed ? table_value : 15'd16384;
    negative1 <= proceed & (count[8] ^ count[7]);
    bypass1 <= window_bypass;
  end

  // Stage 2: partial products of sample and cosine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write2 <= 1'b0;
      start2 <= 1'b0;
      abort2 <= 1'b0;
      done2 <= 1'b0;
    end else begin
      write2 <= write1;
      start2 <= start1;
      abort2 <= abort1;
      done2 <= done1;
    end
  end

  // Gate the tags and each channel on their own
  sdm_icg u_stage2_tag_gate (
    .clk         (clk),
    .enable      (write1),
    .test_enable (scan_en),
    .gated_clk   (tag_clock2)
  );

  always_ff @(posedge tag_clock2) begin
    index2 <= index1;
    negative2 <= negative1;
    bypass2 <= bypass1;
  end

  for (genvar c = 0; c < 4; c++) begin : g_stage2
    logic        channel_clock;
    logic [13:0] sample;
    logic [21:0] low;
    logic [20:0] high;

    sdm_icg u_channel_gate (
      .clk         (clk),
      .enable      (write1),
      .test_enable (scan_en),
      .gated_clk   (channel_clock)
    );

    always_ff @(posedge channel_clock) begin
      sample <= sample1[14*c +: 14];
      low <= $signed(sample1[14*c +: 14]) * $signed({1'b0, cosine1[7:0]});
      high <= $signed(sample1[14*c +: 14]) * $signed({1'b0, cosine1[14:8]});
    end

    assign sample2[14*c +: 14] = sample;
    assign low2[c] = low;
    assign high2[c] = high;
  end

  // Stage 3: window sum and rounding
  // h = 16384 - c, so y = (16384 x - c x + 16384) >> 15, with c x negated as its complement plus one
  assign flip = negative2 ? '0 : '1;
  assign round = negative2 ? 31'sd16384 : 31'sd16386;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic signed [30:0] sum;
      sum = (31'(signed'(sample2[14*c +: 14])) <<< 14)
          + ((31'(signed'(high2[c])) <<< 8) ^ flip)
          + (31'(signed'(low2[c])) ^ flip)
          + round;
      if (bypass2) begin
        result[c] = 16'(signed'(sample2[14*c +: 14]));
      end else begin
        result[c] = 16'(sum >>> 15);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_write <= 1'b0;
      capture_start <= 1'b0;
      capture_abort <= 1'b0;
      capture_done <= 1'b0;
    end else begin
      sample_write <= write2;
      capture_start <= start2;
      capture_abort <= abort2;
      capture_done <= done2;
    end
  end

  // Gate the index and each channel's word on their own
  sdm_icg u_stage3_index_gate (
    .clk         (clk),
    .enable      (write2),
    .test_enable (scan_en),
    .gated_clk   (index_clock3)
  );

  always_ff @(posedge index_clock3) begin
    sample_index <= index2;
  end

  for (genvar c = 0; c < 4; c++) begin : g_stage3
    logic        channel_clock;
    logic [15:0] word;

    sdm_icg u_channel_gate (
      .clk         (clk),
      .enable      (write2),
      .test_enable (scan_en),
      .gated_clk   (channel_clock)
    );

    always_ff @(posedge channel_clock) begin
      word <= result[c];
    end

    assign sample_data[16*c +: 16] = word;
  end

endmodule
