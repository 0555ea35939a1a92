// Output buffer and AXI4-Stream master

module sdm_host (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        block_n,
  input  logic        scan_en,
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic        word_first,
  input  logic        word_last,
  output logic        sweep_dropped,
  input  logic        host_clock,
  input  logic        host_rst_n,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready
);

  logic [5:0]  write_pointer;
  logic [5:0]  write_next;
  logic [5:0]  commit_pointer;
  logic [1:0]  commit_gray;
  logic [5:0]  read_gray_core;
  logic [5:0]  read_binary_core;
  logic [5:0]  read_pointer_core;
  logic        taking;
  logic        accept;
  logic        full;
  logic        store;
  logic        drop;
  logic [64:0] entry [32];

  logic [1:0]  commit_gray_host;
  logic [1:0]  commit_sweeps_host;
  logic [5:0]  read_pointer;
  logic [5:0]  read_next;
  logic [5:0]  read_gray;
  logic        available;
  logic        load;

  // Take a word while a sweep is open or when one starts, unless the buffer
  // is full or the core reset has begun
  assign write_next = write_pointer + 6'd1;
  assign full = (write_pointer[5] != read_pointer_core[5]) & (write_pointer[4:0] == read_pointer_core[4:0]);
  assign accept = word_valid & block_n & (taking | word_first);
  assign store = accept & ~full;
  assign drop = accept & full;

  // Keep uncommitted words behind the commit pointer, and rewind to it to
  // drop a sweep that does not fit or was cut by a core reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 6'd0;
      commit_pointer <= 6'd0;
      commit_gray <= 2'd0;
      taking <= 1'b0;
      sweep_dropped <= 1'b0;
    end else begin
      sweep_dropped <= drop;
      if (~block_n | drop) begin
        write_pointer <= commit_pointer;
        taking <= 1'b0;
      end else if (store) begin
        write_pointer <= write_next;
        taking <= 1'b1;
        if (word_last) begin
          commit_pointer <= write_next;
          commit_gray <= {write_next[5], write_next[5] ^ write_next[4]};
        end
      end
    end
  end

  // Check that a commit lands on a sweep boundary and steps its Gray count in one bit
  commit_boundary: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(store & word_last) || write_next[3:0] == 4'd0);

  commit_gray_step: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ((commit_gray ^ $past(commit_gray)) & ((commit_gray ^ $past(commit_gray)) - 2'd1)) == 2'd0);

  // Store each word through its own clock gates, one for each half
  for (genvar i = 0; i < 32; i++) begin : g_entry
    logic        write_enable;
    logic        low_clock;
    logic        high_clock;
    logic [31:0] stored_low;
    logic [32:0] stored_high;

    assign write_enable = store & (write_pointer[4:0] == i);

    sdm_icg u_low_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gated_clk   (low_clock)
    );

    sdm_icg u_high_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gated_clk   (high_clock)
    );

    always_ff @(posedge low_clock) begin
      stored_low <= word_data[31:0];
    end

    always_ff @(posedge high_clock) begin
      stored_high <= {word_last, word_data[63:32]};
    end

    assign entry[i] = {stored_high, stored_low};
  end

  // Bring the read pointer into clk_core
  for (genvar i = 0; i < 6; i++) begin : g_read_sync
    sdm_sync u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_core[i])
    );
  end

  for (genvar i = 0; i < 6; i++) begin : g_read_binary
    assign read_binary_core[i] = ^read_gray_core[5:i];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer_core <= 6'd0;
    end else begin
      read_pointer_core <= read_binary_core;
    end
  end

  // Bring the commit pointer into clk_host through synchronizers, not by the
  // asynchronous pointer comparison of "Basic asynchronous FIFO with two
  // clocks" (Description section), whose latch static timing can't clear.
  // A sweep is sixteen words, so the pointer moves by 16 at each commit and
  // only its sweep count, bits 5 and 4, crosses. Its Gray code then changes
  // in one bit per commit, where the whole pointer's would change in two.
  for (genvar i = 0; i < 2; i++) begin : g_commit_sync
    sdm_sync u_sync (
      .clk   (host_clock),
      .rst_n (host_rst_n),
      .d     (commit_gray[i]),
      .q     (commit_gray_host[i])
    );
  end

  always_ff @(posedge host_clock or negedge host_rst_n) begin
    if (!host_rst_n) begin
      commit_sweeps_host <= 2'd0;
    end else begin
      commit_sweeps_host <= {commit_gray_host[1], ^commit_gray_host};
    end
  end

  // Offer committed words, holding each until its handshake
  assign read_next = read_pointer + 6'd1;
  assign available = read_pointer != {commit_sweeps_host, 4'd0};
  assign load = available & (~m_axis_tvalid | m_axis_tready);

  always_ff @(posedge host_clock or negedge host_rst_n) begin
    if (!host_rst_n) begin
      read_pointer <= 6'd0;
      read_gray <= 6'd0;
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else if (load) begin
      read_pointer <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
      m_axis_tvalid <= 1'b1;
      m_axis_tlast <= entry[read_pointer[4:0]][64];
    end else if (m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  // Check that the Gray read pointer steps in one bit
  read_gray_step: assert property (@(posedge host_clock) disable iff (host_rst_n !== 1'b1)
    ((read_gray ^ $past(read_gray)) & ((read_gray ^ $past(read_gray)) - 6'd1)) == 6'd0);

  always_ff @(posedge host_clock) begin
    if (load) begin
      m_axis_tdata <= entry[read_pointer[4:0]][63:0];
    end
  end

endmodule
