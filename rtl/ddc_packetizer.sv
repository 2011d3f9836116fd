// Packets of the 32 subbands: assembly into two halves each, headers, drops, flush and drain to the stream port.
module ddc_packetizer (
  input  logic              clk,
  input  logic              rst,
  input  logic              stream_rst_n,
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

  localparam int DRAIN_DEPTH = 64;      // every half of every subband

  // RESET AND CLOCK GATE
  logic rst_local;
  logic quiet;                          // reset or sweep: gated groups load their initial value
  logic activity;
  logic gated_clk;

  always_ff @(posedge clk) begin
    rst_local <= rst;
  end

  assign quiet = rst_local || sweep_active;

  ddc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (rst || rst_local || sweep_active || activity),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // SUBBAND STATE
  // The packet fields of a subband (half, count, sequence, drops, GAP and
  // RESTART) have no reset and no hold multiplexer. They are written only
  // from the shared bus of the write-back stage below.
  logic [31:0]       enable_seen;
  logic [31:0][1:0]  held;              // closed and not yet read out
  logic [31:0]       late;
  logic [31:0]       flush_wait;
  logic [31:0]       flush_due;
  logic [31:0]       fill_half;
  logic [31:0][4:0]  fill_count;
  logic [31:0][15:0] sequence_number;
  logic [31:0][7:0]  packet_drops;
  logic [31:0][15:0] total_drops;
  logic [31:0]       gap;
  logic [31:0]       restart;
  logic [31:0][10:0] flush_deadline;
  logic [31:0]       rising;
  logic [31:0]       falling;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      rising[k] = enable[k] && !enable_seen[k];
      falling[k] = !enable[k] && enable_seen[k];
      busy[k] = !enable[k] && (enable_seen[k] || flush_wait[k] || (held[k] != 2'b00));
    end
  end

  assign drops = total_drops;

  // FLUSH TIMER
  // A subband's deadline is the free-running count less one when ENABLE
  // fell, so the count reaches it after 2047 cycles and the flush is due
  // from cycle 2048.
  logic [10:0] cycle_count;
  logic [10:0] deadline_next;

  assign deadline_next = cycle_count - 11'd1;

  always_ff @(posedge clk) begin
    if (rst_local) begin
      cycle_count <= 11'd0;
    end else begin
      cycle_count <= cycle_count + 11'd1;
    end
  end

  // ISSUE
  // One sample or flush token enters every four cycles at most, so that its
  // read, merge and write in the packet buffer end before the next one
  // starts, and no close is pending.
  typedef enum logic [1:0] {
    CLOSE_IDLE,
    CLOSE_READ,
    CLOSE_MERGE,
    CLOSE_WRITE
  } close_state_t;

  close_state_t close_state;
  logic         accept;
  logic         inject;
  logic         issue;
  logic         window_free;
  logic         flush_any;
  logic [4:0]   flush_subband;
  logic         stage0_valid;
  logic         stage0_token;
  logic         stage1_valid;
  logic         stage1_token;
  logic         stage2_valid;
  logic         close;

  always_comb begin
    flush_subband = 5'd0;
    for (int k = 31; k >= 0; k--) begin
      if (flush_due[k]) begin
        flush_subband = 5'(k);
      end
    end
  end

  assign flush_any = (flush_due != 32'b0);
  assign window_free = !stage0_valid && !stage1_valid && !stage2_valid && (close_state == CLOSE_IDLE);
  assign accept = out_valid && out_ready;
  assign inject = !accept && flush_any && window_free && !sweep_active;
  assign issue = accept || inject;

  always_ff @(posedge clk) begin
    if (rst_local) begin
      out_ready <= 1'b0;
    end else begin
      out_ready <= !issue && !stage0_valid && !stage1_valid && !close && (close_state == CLOSE_IDLE) && !flush_any;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst_local) begin
      stage0_valid <= 1'b0;
      stage0_token <= 1'b0;
      stage1_valid <= 1'b0;
      stage1_token <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage0_valid <= issue;
      stage0_token <= inject;
      stage1_valid <= stage0_valid;
      stage1_token <= stage0_token;
      stage2_valid <= stage1_valid;
    end
  end

  // Subband and sample word stay put until the next issue, four cycles on.
  logic        issue_clk;
  logic [4:0]  current;
  logic [31:0] sample;

  ddc_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue || quiet),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    current <= accept ? out_subband : flush_subband;
    sample <= out_sample;
  end

  // TAGGER
  logic [79:0] tag;

  ddc_tagger u_tagger (
    .clk             (clk),
    .rst             (rst_local),
    .scan_en         (scan_en),
    .sweep_active    (sweep_active),
    .rcode           (rcode),
    .h               (h),
    .step            (step),
    .origin0_valid   (origin0_valid),
    .origin0_subband (origin0_subband),
    .origin0_index   (origin0_index),
    .origin1_valid   (origin1_valid),
    .origin1_subband (origin1_subband),
    .origin1_index   (origin1_index),
    .sample_accept   (accept),
    .sample_subband  (out_subband),
    .tag             (tag)
  );

  // STATE READ
  // The packet fields of the subband are read at stage 1 and written back
  // at stage 2. Nothing else writes them in between: a rising enable
  // waits for an empty pipeline.
  logic        state_half;
  logic [4:0]  state_count;
  logic [15:0] state_sequence;
  logic [7:0]  state_packet_drops;
  logic [15:0] state_total_drops;
  logic        state_gap;
  logic        state_restart;

  assign state_half = fill_half[current];
  assign state_count = fill_count[current];
  assign state_sequence = sequence_number[current];
  assign state_packet_drops = packet_drops[current];
  assign state_total_drops = total_drops[current];
  assign state_gap = gap[current];
  assign state_restart = restart[current];

  // UPDATE STAGE
  // A subband fills the half after the last one it closed, once that half
  // has drained. Halves drain in the order they closed, so this is the
  // half that the drain frees first.
  logic        current_filling;
  logic        current_enabled;
  logic        take;
  logic        drop;
  logic        update;
  logic        header;
  logic [4:0]  close_samples;

  assign current_filling = !held[current][state_half];
  assign current_enabled = enable[current] && enable_seen[current];

  always_comb begin
    take = 1'b0;
    drop = 1'b0;
    close = 1'b0;
    if (stage1_valid && !stage1_token && current_enabled) begin
      take = current_filling;
      drop = !current_filling;
      close = current_filling && (state_count == 5'd27);
    end
    if (stage1_valid && stage1_token) begin
      close = !enable[current] && current_filling && (state_count != 5'd0);
    end
  end

  assign update = take || drop || close;
  assign header = take && (state_count == 5'd0);
  assign close_samples = take ? 5'd28 : state_count;

  // WRITE-BACK STAGE
  // Every subband's fields load one shared bus through their own clock
  // gate: the next value from the update stage, else the initial value
  // after reset and at a rising enable.
  logic        fields_clk;
  logic        fields_write;
  logic        next_half;
  logic [4:0]  next_count;
  logic [15:0] next_sequence;
  logic [7:0]  next_packet_drops;
  logic [15:0] next_total_drops;
  logic        next_gap;
  logic        next_restart;
  logic        rise_go;

  ddc_clock_gate u_fields_gate (
    .clk         (clk),
    .enable      (update || quiet),
    .test_enable (scan_en),
    .gated_clk   (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    next_half <= state_half ^ close;
    next_count <= close ? 5'd0 : state_count + {4'b0, take};
    next_sequence <= state_sequence + {15'b0, close};
    next_packet_drops <= close ? 8'd0 : state_packet_drops + {7'b0, drop && state_packet_drops != 8'hFF};
    next_total_drops <= state_total_drops + {15'b0, drop && state_total_drops != 16'hFFFF};
    next_gap <= !close && (drop || state_gap);
    next_restart <= !close && state_restart;
  end

  always_ff @(posedge clk) begin
    if (rst_local) begin
      fields_write <= 1'b0;
    end else begin
      fields_write <= update;
    end
  end

  assign rise_go = !stage0_valid && !stage1_valid && !stage2_valid;

  for (genvar k = 0; k < 32; k++) begin : g_subband
    logic subband_clk;
    logic deadline_clk;

    ddc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((fields_write && current == 5'(k)) || (rise_go && rising[k]) || quiet),
      .test_enable (scan_en),
      .gated_clk   (subband_clk)
    );

    always_ff @(posedge subband_clk) begin
      fill_half[k] <= fields_write && next_half;
      fill_count[k] <= fields_write ? next_count : 5'd0;
      sequence_number[k] <= fields_write ? next_sequence : 16'd0;
      packet_drops[k] <= fields_write ? next_packet_drops : 8'd0;
      total_drops[k] <= fields_write ? next_total_drops : 16'd0;
      gap[k] <= fields_write && next_gap;
      restart[k] <= !fields_write || next_restart;
    end

    // Written at the falling enable, read only while the flush waits
    ddc_clock_gate u_deadline_gate (
      .clk         (clk),
      .enable      (falling[k] || quiet),
      .test_enable (scan_en),
      .gated_clk   (deadline_clk)
    );

    always_ff @(posedge deadline_clk) begin
      flush_deadline[k] <= deadline_next;
    end
  end

  // Flags and flush state of each subband, each with its own events
  logic        free_valid;                 // a half was read out last cycle
  logic [4:0]  free_subband;
  logic        free_half;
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
        held[k] <= 2'b00;
        late[k] <= 1'b0;
        flush_wait[k] <= 1'b0;
        flush_due[k] <= 1'b0;
      end else begin
        if (falling[k] || (rising[k] && rise_go)) begin
          enable_seen[k] <= enable[k];
        end

        // closed halves
        if (selected[k] && close) begin
          held[k][state_half] <= 1'b1;
        end
        if (free_here[k]) begin
          held[k][free_half] <= 1'b0;
        end

        // late segments, kept over an enable
        if (late_here[k]) begin
          late[k] <= 1'b1;
        end else if (selected[k] && close) begin
          late[k] <= 1'b0;
        end

        // flush wait after ENABLE falls
        if (falling[k]) begin
          flush_wait[k] <= 1'b1;
        end else if (selected[k] && stage1_valid && stage1_token) begin
          flush_wait[k] <= 1'b0;
          flush_due[k] <= 1'b0;
        end else if (flush_wait[k] && cycle_count == flush_deadline[k]) begin
          flush_due[k] <= 1'b1;
        end
      end
    end
  end

  // SAMPLE WRITES
  // A sample is merged into its beat by read, merge and write in the
  // packet buffer. The first sample of a beat needs no read, and the first
  // of a packet also writes the header with its tag.
  logic        operation_clk;
  logic        operation_lane;
  logic [7:0]  operation_addr;
  logic [1:0]  operation_position;
  logic        operation_header;
  logic        operation_valid;          // the cycle after the update
  logic        access_valid;             // read or header write now
  logic        merge_valid;
  logic        write_valid;

  ddc_clock_gate u_operation_gate (
    .clk         (clk),
    .enable      (take || quiet),
    .test_enable (scan_en),
    .gated_clk   (operation_clk)
  );

  always_ff @(posedge operation_clk) begin
    operation_lane <= current[4];
    operation_addr <= {current[3:0], state_half, state_count[4:2] + 3'd1};
    operation_position <= state_count[1:0];
    operation_header <= header;
  end

  always_ff @(posedge gated_clk) begin
    if (rst_local) begin
      operation_valid <= 1'b0;
      access_valid <= 1'b0;
      merge_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      operation_valid <= take;
      access_valid <= take && (header || state_count[1:0] != 2'd0);
      merge_valid <= operation_valid;
      write_valid <= merge_valid;
    end
  end

  // CLOSE
  // A closed half gets its final header by reading back the tag that its
  // first sample wrote, so no subband keeps a first tag in flops. Samples
  // wait until it is done.
  logic        close_clk;
  logic [4:0]  closing_subband;
  logic        closing_half;
  logic [47:0] closing_fields;
  logic        close_read;
  logic        close_write;

  ddc_clock_gate u_close_gate (
    .clk         (clk),
    .enable      (close || quiet),
    .test_enable (scan_en),
    .gated_clk   (close_clk)
  );

  always_ff @(posedge close_clk) begin
    closing_subband <= current;
    closing_half <= state_half;
    closing_fields <= {state_packet_drops, 3'b0, close_samples, 5'b0, state_restart, late[current], state_gap, 3'b0, current, state_sequence};
  end

  assign close_read = (close_state == CLOSE_READ) && !operation_valid && !merge_valid && !write_valid && !sweep_active;
  assign close_write = (close_state == CLOSE_WRITE) && !sweep_active;

  always_ff @(posedge gated_clk) begin
    if (rst_local) begin
      close_state <= CLOSE_IDLE;
    end else begin
      case (close_state)
        CLOSE_IDLE: begin
          if (close) begin
            close_state <= CLOSE_READ;
          end
        end
        CLOSE_READ: begin
          if (close_read) begin
            close_state <= CLOSE_MERGE;
          end
        end
        CLOSE_MERGE: begin
          close_state <= CLOSE_WRITE;
        end
        default: begin
          if (close_write) begin
            close_state <= CLOSE_IDLE;
          end
        end
      endcase
    end
  end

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
    .push         (close_write),
    .push_data    ({closing_subband, closing_half}),
    .pop          (drain_pop),
    .head         (drain_head),
    .empty        (drain_empty),
    .count        ()
  );

  // DRAIN
  // One read every other cycle at most, each only while the stream port
  // takes data, so a beat read always finds room there the next cycle.
  logic       drain_active;
  logic [4:0] drain_subband;
  logic       drain_half;
  logic [2:0] drain_beat;
  logic       drain_read;
  logic       stream_ready;
  logic       arrive_valid;      // drain read data on the buffer outputs now
  logic       arrive_lane;
  logic [2:0] arrive_beat;
  logic       port_busy;

  assign drain_pop = !drain_active && !drain_empty;
  assign port_busy = sweep_active || access_valid || write_valid || close_read || close_write;
  assign drain_read = drain_active && stream_ready && !arrive_valid && !port_busy;

  always_ff @(posedge gated_clk) begin
    if (rst_local) begin
      drain_active <= 1'b0;
      free_valid <= 1'b0;
      arrive_valid <= 1'b0;
    end else begin
      if (drain_pop) begin
        drain_active <= 1'b1;
      end else if (drain_read && drain_beat == 3'd7) begin
        drain_active <= 1'b0;
      end
      free_valid <= drain_read && drain_beat == 3'd7;
      arrive_valid <= drain_read;
    end
    if (drain_pop) begin
      drain_subband <= drain_head[5:1];
      drain_half <= drain_head[0];
      drain_beat <= 3'd0;
    end else if (drain_read) begin
      drain_beat <= drain_beat + 3'd1;
    end
    free_subband <= drain_subband;
    free_half <= drain_half;
    arrive_lane <= drain_subband[4];
    arrive_beat <= drain_beat;
  end

  // PACKET BUFFERS
  // One access a cycle over both buffers: the sweep, then the sample's
  // read or header write and its beat write, the close, and drain reads.
  logic [1:0]        ram_ce;
  logic [1:0]        ram_we;
  logic [1:0][7:0]   ram_addr;
  logic [127:0]      write_data;
  logic [1:0][127:0] ram_rdata;
  logic [7:0]        access_addr;
  logic [7:0]        close_addr;
  logic [7:0]        drain_addr;

  assign access_addr = operation_header ? {operation_addr[7:3], 3'd0} : operation_addr;
  assign close_addr = {closing_subband[3:0], closing_half, 3'd0};
  assign drain_addr = {drain_subband[3:0], drain_half, drain_beat};

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      ram_ce[lane] = 1'b1;
      ram_we[lane] = 1'b1;
      ram_addr[lane] = sweep_addr;
      if (sweep_active) begin
        ram_addr[lane] = sweep_addr;
      end else if (access_valid) begin
        ram_ce[lane] = (operation_lane == 1'(lane));
        ram_we[lane] = (operation_lane == 1'(lane)) && operation_header;
        ram_addr[lane] = access_addr;
      end else if (write_valid) begin
        ram_ce[lane] = (operation_lane == 1'(lane));
        ram_we[lane] = (operation_lane == 1'(lane));
        ram_addr[lane] = operation_addr;
      end else if (close_read || close_write) begin
        ram_ce[lane] = (closing_subband[4] == 1'(lane));
        ram_we[lane] = (closing_subband[4] == 1'(lane)) && close_write;
        ram_addr[lane] = close_addr;
      end else begin
        ram_ce[lane] = drain_read && (drain_subband[4] == 1'(lane));
        ram_we[lane] = 1'b0;
        ram_addr[lane] = drain_addr;
      end
    end
  end

  ddc_packet_ram u_packet0_ram (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[0]),
    .wdata (write_data),
    .rdata (ram_rdata[0])
  );

  ddc_packet_ram u_packet1_ram (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[1]),
    .wdata (write_data),
    .rdata (ram_rdata[1])
  );

  // WRITE DATA
  // Loads the header at the update stage, the merged beat or header after
  // a read, and zero in reset and the sweep, which writes it everywhere.
  logic         write_data_clk;
  logic         close_merge;
  logic [127:0] operation_rdata;
  logic [127:0] merged;

  assign close_merge = (close_state == CLOSE_MERGE);
  assign operation_rdata = ram_rdata[operation_lane];

  always_comb begin
    for (int word = 0; word < 4; word++) begin
      if (2'(word) < operation_position) begin
        merged[32 * word +: 32] = operation_rdata[32 * word +: 32];
      end else if (2'(word) == operation_position) begin
        merged[32 * word +: 32] = sample;
      end else begin
        merged[32 * word +: 32] = 32'b0;
      end
    end
  end

  ddc_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (header || merge_valid || close_merge || quiet),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    if (quiet) begin
      write_data <= 128'b0;
    end else if (close_merge) begin
      write_data <= {ram_rdata[closing_subband[4]][127:48], closing_fields};
    end else if (merge_valid) begin
      write_data <= merged;
    end else begin
      write_data <= {tag[31:0], tag[79:32], 48'b0};
    end
  end

  // STREAM
  // Beats past a short packet's sample count go out as zeros, since the
  // buffer still holds an older packet there.
  logic [7:0]   landing_samples;
  logic [127:0] arrive_data;
  logic         arrive_blank;

  assign arrive_data = ram_rdata[arrive_lane];
  assign arrive_blank = (arrive_beat != 3'd0) && ({3'b0, arrive_beat - 3'd1, 2'b00} >= landing_samples);

  always_ff @(posedge gated_clk) begin
    if (arrive_valid && arrive_beat == 3'd0) begin
      landing_samples <= arrive_data[39:32];
    end
  end

  ddc_stream_port u_stream_port (
    .clk           (clk),
    .rst           (rst),
    .stream_rst_n  (stream_rst_n),
    .scan_en       (scan_en),
    .sweep_active  (sweep_active),
    .in_valid      (arrive_valid),
    .in_data       (arrive_blank ? 128'b0 : arrive_data),
    .in_last       (arrive_beat == 3'd7),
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

  assign activity = out_valid || late_event || enable_change || flush_any
                    || stage0_valid || stage1_valid || stage2_valid
                    || (flush_wait != 32'b0) || operation_valid || merge_valid || write_valid
                    || close_state != CLOSE_IDLE
                    || !drain_empty || drain_active || free_valid || arrive_valid;

endmodule
