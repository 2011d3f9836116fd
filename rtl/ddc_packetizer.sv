// Packets of the 32 subbands: assembly into two halves each, headers, drops, flush and drain to the stream port.
module ddc_packetizer (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              sweep_active,
  input  logic [7:0]        sweep_addr,
  input  logic [31:0]       enable,
  input  logic [31:0][1:0]  rcode,
  input  logic [31:0][2:0]  h,
  input  logic [31:0][31:0] step,
  input  logic              origin0_valid,
  input  logic [4:0]        origin0_subband,
  input  logic [47:0]       origin0_index,
  input  logic              origin1_valid,
  input  logic [4:0]        origin1_subband,
  input  logic [47:0]       origin1_index,
  input  logic              late0_valid,
  input  logic [4:0]        late0_subband,
  input  logic              late1_valid,
  input  logic [4:0]        late1_subband,
  input  logic              out_valid,
  input  logic [4:0]        out_subband,
  input  logic [31:0]       out_sample,
  output logic              out_ready,
  output logic [31:0]       busy,
  output logic [31:0][15:0] drops,
  output logic [127:0]      m_axis_tdata,
  output logic              m_axis_tvalid,
  output logic              m_axis_tlast,
  input  logic              m_axis_tready
);

  localparam int          CLOSE_DEPTH = 8;
  localparam int          DRAIN_DEPTH = 64;      // every half of every subband
  localparam int          LANDING_DEPTH = 2;
  localparam logic [10:0] FLUSH_WAIT = 11'd2047;  // counts down to zero, 2048 cycles after ENABLE falls

  // RESET AND CLOCK GATE
  logic rst_local;
  logic activity;
  logic gated_clk;

  always_ff @(posedge clk) begin
    rst_local <= rst;
  end

  ddc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (rst | rst_local | sweep_active | activity),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // SUBBAND STATE
  logic [31:0]            enable_seen;
  logic [31:0]            filling;         // a half takes new samples
  logic [31:0]            fill_half;
  logic [31:0][4:0]       fill_count;
  logic [31:0][1:0]       held;            // closed and not yet read out
  logic [31:0][15:0]      sequence_number;
  logic [31:0][7:0]       packet_drops;
  logic [31:0][15:0]      total_drops;
  logic [31:0]            gap;
  logic [31:0]            late;
  logic [31:0]            restart;
  logic [31:0][2:0][31:0] assembly;        // first three words of the open beat
  logic [31:0]            flush_wait;
  logic [31:0][10:0]      flush_timer;
  logic [31:0]            flush_request;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      flush_request[k] = flush_wait[k] && (flush_timer[k] == 11'd0);
      busy[k] = !enable[k] && (enable_seen[k] || flush_wait[k] || (held[k] != 2'b00));
    end
  end

  assign drops = total_drops;

  // STAGE 0: ENGINE SAMPLE OR FLUSH TOKEN
  // A flush token takes a cycle in which no sample enters, so that one
  // pipeline updates the subband state. Only one token is in flight.
  logic        accept;
  logic        inject;
  logic        token_busy;
  logic [4:0]  flush_subband;
  logic        stage0_valid;
  logic        stage0_token;
  logic [4:0]  stage0_subband;
  logic [31:0] stage0_sample;
  logic        stage1_valid;
  logic        stage1_token;
  logic [4:0]  stage1_subband;
  logic [31:0] stage1_sample;
  logic        stage2_valid;
  logic        stage2_token;
  logic [4:0]  stage2_subband;
  logic [31:0] stage2_sample;
  logic [3:0]  close_count;

  always_comb begin
    flush_subband = 5'd0;
    for (int k = 31; k >= 0; k--) begin
      if (flush_request[k]) begin
        flush_subband = 5'(k);
      end
    end
  end

  assign token_busy = (stage0_valid && stage0_token) || (stage1_valid && stage1_token) || (stage2_valid && stage2_token);
  assign accept = out_valid && out_ready;
  assign inject = !accept && (flush_request != 32'b0) && !token_busy;

  // Up to five closes can still come from samples already accepted.
  always_ff @(posedge clk) begin
    if (rst_local) begin
      out_ready <= 1'b0;
    end else begin
      out_ready <= (close_count <= 4'(CLOSE_DEPTH - 5)) && !((flush_request != 32'b0) && !token_busy);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst_local) begin
      stage0_valid <= 1'b0;
      stage0_token <= 1'b0;
    end else begin
      stage0_valid <= accept || inject;
      stage0_token <= inject;
    end
    if (accept || inject) begin
      stage0_subband <= accept ? out_subband : flush_subband;
      stage0_sample <= out_sample;
    end
  end

  // STAGE 1: WAIT FOR THE TAG
  always_ff @(posedge gated_clk) begin
    if (rst_local) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= stage0_valid;
      stage2_valid <= stage1_valid;
    end
    stage1_token <= stage0_token;
    stage1_subband <= stage0_subband;
    stage1_sample <= stage0_sample;
    stage2_token <= stage1_token;
    stage2_subband <= stage1_subband;
    stage2_sample <= stage1_sample;
  end

  // TAGGER
  logic [79:0] tag;
  logic        tagger_active;

  ddc_tagger u_tagger (
    .clk             (gated_clk),
    .rst             (rst_local),
    .rcode           (rcode),
    .h               (h),
    .step            (step),
    .origin0_valid   (origin0_valid),
    .origin0_subband (origin0_subband),
    .origin0_index   (origin0_index),
    .origin1_valid   (origin1_valid),
    .origin1_subband (origin1_subband),
    .origin1_index   (origin1_index),
    .sample_valid    (stage0_valid && !stage0_token),
    .sample_subband  (stage0_subband),
    .tag             (tag),
    .active          (tagger_active)
  );

  // STAGE 2: SUBBAND STATE UPDATE
  logic        free_valid;                 // a half was read out last cycle
  logic [4:0]  free_subband;
  logic        free_half;
  logic [4:0]  current;
  logic        current_enable;
  logic        current_half;
  logic [4:0]  current_count;
  logic [1:0]  position;
  logic        take;
  logic        drop;
  logic        flush;
  logic        close;
  logic        other_free;
  logic        refill;
  logic        header_write;
  logic        beat_write;
  logic [2:0]  beat;
  logic [3:0][31:0] beat_words;
  logic [15:0] sequence_next;
  logic [7:0]  packet_drops_next;
  logic [15:0] total_drops_next;
  logic [4:0]  close_samples;

  assign current = stage2_subband;
  assign current_enable = enable[current];
  assign current_half = fill_half[current];
  assign current_count = fill_count[current];
  assign position = current_count[1:0];
  assign beat = current_count[4:2] + 3'd1;

  always_comb begin
    take = 1'b0;
    drop = 1'b0;
    flush = 1'b0;
    close = 1'b0;
    if (stage2_valid && !stage2_token && current_enable) begin
      take = filling[current];
      drop = !filling[current];
      close = filling[current] && (current_count == 5'd27);
    end
    if (stage2_valid && stage2_token) begin
      flush = 1'b1;
      close = !current_enable && filling[current] && (current_count != 5'd0);
    end
  end

  // The other half counts as free when the drain lets it go in this cycle.
  assign other_free = !held[current][!current_half] || (free_valid && free_subband == current && free_half == !current_half);
  assign refill = take && other_free;

  assign header_write = take && (current_count == 5'd0);
  assign beat_write = (take && position == 2'd3) || (flush && close && position != 2'd0);

  always_comb begin
    for (int word = 0; word < 4; word++) begin
      if (2'(word) < position) begin
        beat_words[word] = assembly[current][word];
      end else if (take && 2'(word) == position) begin
        beat_words[word] = stage2_sample;
      end else begin
        beat_words[word] = 32'b0;
      end
    end
  end

  assign sequence_next = sequence_number[current] + 16'd1;
  assign packet_drops_next = packet_drops[current] + {7'b0, packet_drops[current] != 8'hFF};
  assign total_drops_next = total_drops[current] + {15'b0, total_drops[current] != 16'hFFFF};
  assign close_samples = take ? 5'd28 : current_count;

  // Write request for the packet buffer, performed in the next cycle.
  logic         write_valid;
  logic         write_lane;
  logic [7:0]   write_addr;
  logic [127:0] write_data;

  always_ff @(posedge gated_clk) begin
    if (rst_local) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= header_write || beat_write;
    end
    if (header_write || beat_write) begin
      write_lane <= current[4];
      write_addr <= {current[3:0], current_half, header_write ? 3'd0 : beat};
      write_data <= header_write ? {tag[31:0], tag[79:32], 48'b0} : beat_words;
    end
  end

  // Per-subband registers. Shared next values above are written into the
  // subband of stage 2; events of other sources go straight to their subband.
  logic [31:0] selected;
  logic [31:0] free_here;
  logic [31:0] late_here;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      selected[k] = (current == 5'(k));
      free_here[k] = free_valid && free_subband == 5'(k);
      late_here[k] = (late0_valid && late0_subband == 5'(k)) || (late1_valid && late1_subband == 5'(k));
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < 32; k++) begin
      if (rst_local) begin
        enable_seen[k] <= 1'b0;
        filling[k] <= 1'b1;
        fill_half[k] <= 1'b0;
        fill_count[k] <= 5'd0;
        held[k] <= 2'b00;
        sequence_number[k] <= 16'd0;
        packet_drops[k] <= 8'd0;
        total_drops[k] <= 16'd0;
        gap[k] <= 1'b0;
        late[k] <= 1'b0;
        restart[k] <= 1'b1;
        flush_wait[k] <= 1'b0;
        flush_timer[k] <= 11'd0;
      end else begin
        enable_seen[k] <= enable[k];

        // closed halves
        if (selected[k] && close) begin
          held[k][current_half] <= 1'b1;
        end
        if (free_here[k]) begin
          held[k][free_half] <= 1'b0;
        end

        // rising enable
        if (enable[k] && !enable_seen[k]) begin
          filling[k] <= 1'b1;
          fill_half[k] <= 1'b0;
          fill_count[k] <= 5'd0;
          sequence_number[k] <= 16'd0;
          packet_drops[k] <= 8'd0;
          total_drops[k] <= 16'd0;
          gap[k] <= 1'b0;
          restart[k] <= 1'b1;
        end else begin
          if (selected[k] && close) begin
            filling[k] <= refill;
            fill_half[k] <= !current_half;
            fill_count[k] <= 5'd0;
            sequence_number[k] <= sequence_next;
            packet_drops[k] <= 8'd0;
            gap[k] <= 1'b0;
            restart[k] <= 1'b0;
          end else if (selected[k] && take) begin
            fill_count[k] <= current_count + 5'd1;
          end else if (free_here[k] && !filling[k]) begin
            filling[k] <= 1'b1;
            fill_half[k] <= free_half;
            fill_count[k] <= 5'd0;
          end
          if (selected[k] && drop) begin
            packet_drops[k] <= packet_drops_next;
            total_drops[k] <= total_drops_next;
            gap[k] <= 1'b1;
          end
        end

        // late segments, kept over an enable
        if (late_here[k]) begin
          late[k] <= 1'b1;
        end else if (selected[k] && close) begin
          late[k] <= 1'b0;
        end

        // flush wait after ENABLE falls
        if (!enable[k] && enable_seen[k]) begin
          flush_wait[k] <= 1'b1;
          flush_timer[k] <= FLUSH_WAIT;
        end else if (selected[k] && flush) begin
          flush_wait[k] <= 1'b0;
        end else if (flush_wait[k] && flush_timer[k] != 11'd0) begin
          flush_timer[k] <= flush_timer[k] - 11'd1;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < 32; k++) begin
      for (int word = 0; word < 3; word++) begin
        if (take && current == 5'(k) && position == 2'(word)) begin
          assembly[k][word] <= stage2_sample;
        end
      end
    end
  end

  // CLOSE QUEUE
  // A closed half gets its final header by reading back the tag that its
  // first sample wrote, so no subband keeps a first tag in flops.
  logic        close_empty;
  logic        close_pop;
  logic [37:0] close_head;
  logic [4:0]  closing_subband;
  logic        closing_half;
  logic [47:0] closing_fields;

  ddc_packet_fifo #(
    .WIDTH (38),
    .DEPTH (CLOSE_DEPTH)
  ) u_close_queue (
    .clk          (clk),
    .rst          (rst_local),
    .scan_en      (scan_en),
    .sweep_active (sweep_active),
    .push         (close),
    .push_data    ({current, current_half, packet_drops[current], close_samples, restart[current], late[current], gap[current], sequence_number[current]}),
    .pop          (close_pop),
    .head         (close_head),
    .empty        (close_empty),
    .count        (close_count)
  );

  // Header bits 47 to 0 from the queue entry
  assign closing_subband = close_head[37:33];
  assign closing_half = close_head[32];
  assign closing_fields = {close_head[31:24], 3'b0, close_head[23:19], 5'b0, close_head[18:16], 3'b0, closing_subband, close_head[15:0]};

  typedef enum logic [2:0] {
    CLOSE_IDLE,
    CLOSE_READ,
    CLOSE_WAIT,
    CLOSE_MERGE,
    CLOSE_WRITE
  } close_state_t;

  close_state_t       close_state;
  logic               close_read_granted;
  logic               close_write_granted;
  logic [79:0]        closing_tag;
  logic [1:0][127:0]  read_data;        // packet buffer outputs, registered

  always_ff @(posedge gated_clk) begin
    if (rst_local) begin
      close_state <= CLOSE_IDLE;
    end else begin
      case (close_state)
        CLOSE_IDLE: begin
          if (!close_empty) begin
            close_state <= CLOSE_READ;
          end
        end
        CLOSE_READ: begin
          if (close_read_granted) begin
            close_state <= CLOSE_WAIT;
          end
        end
        CLOSE_WAIT: begin
          close_state <= CLOSE_MERGE;
        end
        CLOSE_MERGE: begin
          close_state <= CLOSE_WRITE;
        end
        default: begin
          if (close_write_granted) begin
            close_state <= CLOSE_IDLE;
          end
        end
      endcase
    end
    if (close_state == CLOSE_MERGE) begin
      closing_tag <= read_data[closing_subband[4]][127:48];
    end
  end

  assign close_pop = close_write_granted;

  // DRAIN QUEUE
  logic       drain_empty;
  logic       drain_pop;
  logic [5:0] drain_head;

  ddc_packet_fifo #(
    .WIDTH (6),
    .DEPTH (DRAIN_DEPTH)
  ) u_drain_queue (
    .clk          (clk),
    .rst          (rst_local),
    .scan_en      (scan_en),
    .sweep_active (sweep_active),
    .push         (close_write_granted),
    .push_data    ({closing_subband, closing_half}),
    .pop          (drain_pop),
    .head         (drain_head),
    .empty        (drain_empty),
    .count        ()
  );

  // DRAIN
  logic       drain_active;
  logic [4:0] drain_subband;
  logic       drain_half;
  logic [2:0] drain_beat;
  logic       drain_granted;
  logic       drain_credit;
  logic       landing_pop;
  logic [1:0] landing_count;
  logic       fetch_valid;       // read issued last cycle
  logic       fetch_lane;
  logic [2:0] fetch_beat;
  logic       arrive_valid;      // read data in read_data now
  logic       arrive_lane;
  logic [2:0] arrive_beat;

  assign drain_pop = !drain_active && !drain_empty;

  // One beat per free landing entry, counting reads in flight.
  assign drain_credit = (3'(fetch_valid) + 3'(arrive_valid) + 3'(landing_count) - 3'(landing_pop)) < 3'(LANDING_DEPTH);

  always_ff @(posedge gated_clk) begin
    if (rst_local) begin
      drain_active <= 1'b0;
      free_valid <= 1'b0;
      fetch_valid <= 1'b0;
      arrive_valid <= 1'b0;
    end else begin
      if (drain_pop) begin
        drain_active <= 1'b1;
      end else if (drain_granted && drain_beat == 3'd7) begin
        drain_active <= 1'b0;
      end
      free_valid <= drain_granted && drain_beat == 3'd7;
      fetch_valid <= drain_granted;
      arrive_valid <= fetch_valid;
    end
    if (drain_pop) begin
      drain_subband <= drain_head[5:1];
      drain_half <= drain_head[0];
      drain_beat <= 3'd0;
    end else if (drain_granted) begin
      drain_beat <= drain_beat + 3'd1;
    end
    free_subband <= drain_subband;
    free_half <= drain_half;
    fetch_lane <= drain_subband[4];
    fetch_beat <= drain_beat;
    arrive_lane <= fetch_lane;
    arrive_beat <= fetch_beat;
  end

  // PACKET BUFFERS
  // Port order: sweep, sample writes, close read and write, drain reads.
  logic [1:0]        ram_ce;
  logic [1:0]        ram_we;
  logic [1:0][7:0]   ram_addr;
  logic [1:0][127:0] ram_wdata;
  logic [1:0][127:0] ram_rdata;
  logic [1:0]        read_issued;
  logic [1:0]        write_hit;
  logic [1:0]        close_read_hit;
  logic [1:0]        close_write_hit;
  logic [1:0]        drain_hit;
  logic [7:0]        close_addr;
  logic [7:0]        drain_addr;

  assign close_addr = {closing_subband[3:0], closing_half, 3'd0};
  assign drain_addr = {drain_subband[3:0], drain_half, drain_beat};

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      write_hit[lane] = !sweep_active && write_valid && write_lane == 1'(lane);
      close_read_hit[lane] = !sweep_active && !write_hit[lane] && close_state == CLOSE_READ && closing_subband[4] == 1'(lane);
      close_write_hit[lane] = !sweep_active && !write_hit[lane] && close_state == CLOSE_WRITE && closing_subband[4] == 1'(lane);
      drain_hit[lane] = !sweep_active && !write_hit[lane] && !close_read_hit[lane] && !close_write_hit[lane]
                        && drain_active && drain_credit && drain_subband[4] == 1'(lane);
      ram_ce[lane] = sweep_active || write_hit[lane] || close_read_hit[lane] || close_write_hit[lane] || drain_hit[lane];
      ram_we[lane] = sweep_active || write_hit[lane] || close_write_hit[lane];
      if (sweep_active) begin
        ram_addr[lane] = sweep_addr;
      end else if (write_hit[lane]) begin
        ram_addr[lane] = write_addr;
      end else if (close_read_hit[lane] || close_write_hit[lane]) begin
        ram_addr[lane] = close_addr;
      end else begin
        ram_addr[lane] = drain_addr;
      end
      if (sweep_active) begin
        ram_wdata[lane] = 128'b0;
      end else if (write_hit[lane]) begin
        ram_wdata[lane] = write_data;
      end else begin
        ram_wdata[lane] = {closing_tag, closing_fields};
      end
    end
  end

  assign close_read_granted = |close_read_hit;
  assign close_write_granted = |close_write_hit;
  assign drain_granted = |drain_hit;

  ddc_packet_ram u_packet0_ram (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[0]),
    .wdata (ram_wdata[0]),
    .rdata (ram_rdata[0])
  );

  ddc_packet_ram u_packet1_ram (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[1]),
    .wdata (ram_wdata[1]),
    .rdata (ram_rdata[1])
  );

  always_ff @(posedge gated_clk) begin
    if (rst_local) begin
      read_issued <= 2'b00;
    end else begin
      read_issued <= close_read_hit | drain_hit;
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (read_issued[lane]) begin
        read_data[lane] <= ram_rdata[lane];
      end
    end
  end

  // LANDING BUFFER
  // Beats past a short packet's sample count go out as zeros, since the
  // buffer still holds an older packet there.
  logic [7:0]   landing_samples;
  logic [127:0] arrive_data;
  logic         arrive_blank;
  logic         landing_empty;
  logic [128:0] landing_head;
  logic         stream_ready;

  assign arrive_data = read_data[arrive_lane];
  assign arrive_blank = (arrive_beat != 3'd0) && ({3'b0, arrive_beat - 3'd1, 2'b00} >= landing_samples);

  always_ff @(posedge gated_clk) begin
    if (arrive_valid && arrive_beat == 3'd0) begin
      landing_samples <= arrive_data[39:32];
    end
  end

  ddc_packet_fifo #(
    .WIDTH (129),
    .DEPTH (LANDING_DEPTH)
  ) u_landing (
    .clk          (clk),
    .rst          (rst_local),
    .scan_en      (scan_en),
    .sweep_active (sweep_active),
    .push         (arrive_valid),
    .push_data    ({arrive_beat == 3'd7, arrive_blank ? 128'b0 : arrive_data}),
    .pop          (landing_pop),
    .head         (landing_head),
    .empty        (landing_empty),
    .count        (landing_count)
  );

  assign landing_pop = !landing_empty && stream_ready;

  // STREAM PORT
  ddc_stream_port u_stream_port (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .sweep_active  (sweep_active),
    .in_valid      (!landing_empty),
    .in_data       (landing_head[127:0]),
    .in_last       (landing_head[128]),
    .in_ready      (stream_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

  // CLOCK GATE ENABLE
  logic late_event;
  logic enable_change;

  assign late_event = late0_valid || late1_valid;
  assign enable_change = (enable != enable_seen);

  assign activity = out_valid || origin0_valid || origin1_valid || late_event || enable_change
                    || stage0_valid || stage1_valid || stage2_valid || tagger_active
                    || (flush_wait != 32'b0) || write_valid
                    || !close_empty || close_state != CLOSE_IDLE
                    || !drain_empty || drain_active || free_valid
                    || fetch_valid || arrive_valid || (read_issued != 2'b00) || !landing_empty;

endmodule
