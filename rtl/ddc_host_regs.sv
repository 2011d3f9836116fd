// Sample-domain registers, which execute host requests in order and hold the subband configuration.
module ddc_host_regs (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                sweep_active,
  input  logic                sweep_done,
  input  logic                hrst_sample,
  // CROSSING
  input  logic                request_valid,
  input  logic                request_write,
  input  logic [13:0]         request_addr,    // haddr[15:2]
  input  logic [127:0]        request_data,
  output logic                request_pop,
  output logic                response_push,
  output logic [31:0]         response_data,
  input  logic                response_full,
  output logic                crossing_clear,
  output logic                crossing_open,
  input  logic                crossing_close,
  // SUBBAND CONFIGURATION
  output logic [31:0]         enable,
  output logic [31:0][1:0]    rcode,
  output logic [31:0][2:0]    h,
  output logic [31:0][31:0]   step,
  output logic [31:0][47:0]   start,
  output logic [31:0][4:0]    commit,
  // INDEX PRESET
  output logic                index_set_valid,
  output logic [47:0]         index_set_value,
  // PREDICT BANKS
  output logic                pred0_req,
  output logic                pred0_write,
  output logic [7:0]          pred0_addr,
  output logic [127:0]        pred0_wdata,
  input  logic                pred0_ack,
  input  logic [127:0]        pred0_rdata,
  output logic                pred1_req,
  output logic                pred1_write,
  output logic [7:0]          pred1_addr,
  output logic [127:0]        pred1_wdata,
  input  logic                pred1_ack,
  input  logic [127:0]        pred1_rdata,
  // STATUS
  input  logic [47:0]         next_index,
  input  logic [47:0]         pps_index,
  input  logic [15:0]         pps_count,
  input  logic [15:0]         overflow_count,
  input  logic                engine_overrun,
  input  logic [31:0][4:0]    rd_count,
  input  logic [31:0]         next_loaded,
  input  logic [31:0]         running,
  input  logic [31:0]         busy,
  input  logic [31:0][15:0]   drops,
  input  logic [1:0]          late_valid,      // one per lane
  input  logic [1:0][4:0]     late_subband
);

  // Register numbers inside a subband block
  localparam int CTRL = 0;
  localparam int CONFIG = 1;
  localparam int STEP = 2;
  localparam int START_LO = 3;
  localparam int START_HI = 4;
  localparam int COMMIT = 5;
  localparam int SUB_STATUS = 7;

  // Word numbers of the global registers
  localparam logic [3:0] INDEX_LO = 4'd4;
  localparam logic [3:0] INDEX_HI = 4'd5;
  localparam logic [3:0] PPS_LO = 4'd6;
  localparam logic [3:0] PPS_HI = 4'd7;

  localparam logic [31:0] STEP_LOWEST = 32'h4000_0000;
  localparam logic [31:0] STEP_HIGHEST = 32'h8000_0000;

  logic               reset;
  logic               host_reset;
  logic               clear;
  logic               close_seen;
  logic               fetch_clk;
  logic               fetch_enable;
  logic               fetch_valid;
  logic               fetch_write;
  logic [13:0]        fetch_addr;
  logic [127:0]       fetch_data;
  logic               decode_valid;
  logic               decode_write;
  logic               decode_global;
  logic               decode_subband;
  logic               decode_predict;
  logic [31:0]        decode_select;
  logic [7:0]         decode_register;
  logic [3:0]         decode_word;
  logic               h_invalid;
  logic               step_invalid;
  logic               predict_wait;
  logic               predict_lane;
  logic [1:0]         predict_word;
  logic               predict_clk;
  logic               predict_enable;
  logic               predict_write;
  logic [7:0]         predict_addr;
  logic [127:0]       predict_wdata;
  logic               predict_ack;
  logic [127:0]       predict_rdata;
  logic               respond;
  logic               void_response;
  logic               busy_pipeline;
  logic [31:0]        read_word;
  logic [31:0]        subband_word;
  logic               global_clk;
  logic               global_enable;
  logic [31:0]        index_low;
  logic [15:0]        index_high;
  logic [31:0]        pps_high;
  logic               overrun;
  logic [1:0]         late_seen;
  logic [1:0][4:0]    late_seen_subband;
  logic [31:0]        late;
  logic [31:0]        refused;
  logic               quiet;
  logic [31:0]        write_data;
  logic [31:0][7:0]   write_strobe;
  logic [31:0][7:0][31:0] register_view;

  // RESET FAN-OUT
  always_ff @(posedge clk) begin
    reset <= rst;
    host_reset <= hrst_sample;
    clear <= rst || hrst_sample;
  end

  assign crossing_clear = clear;

  // CROSSING IDLE
  // After a fabric reset the sample side opens only once it sees the request
  // pointer back at zero, since a stale pointer would read old entries.
  // The fabric side sends nothing until it sees the crossing open, and keeps
  // its close request until it has seen the crossing closed, however short
  // the reset was.
  ddc_sync #(.WIDTH(1)) u_close_sync (
    .clk (clk),
    .d   (crossing_close),
    .q   (close_seen)
  );

  always_ff @(posedge clk) begin
    if (host_reset || close_seen) begin
      crossing_open <= 1'b0;
    end else if (!clear && sweep_done && !request_valid && !busy_pipeline) begin
      crossing_open <= 1'b1;
    end
  end

  // FETCH
  assign busy_pipeline = fetch_valid || decode_valid || predict_wait || respond;
  assign request_pop = request_valid && crossing_open && sweep_done && !clear && !busy_pipeline;
  assign fetch_enable = request_pop || quiet;

  ddc_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (fetch_enable),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  // Held until the next pop, so later steps read these directly
  always_ff @(posedge fetch_clk) begin
    if (quiet) begin
      fetch_write <= 1'b0;
      fetch_addr <= 14'd0;
      fetch_data <= 128'd0;
    end else begin
      fetch_write <= request_write;
      fetch_addr <= request_addr;
      fetch_data <= request_data;
    end
  end

  // DECODE
  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
      decode_valid <= 1'b0;
      decode_write <= 1'b0;
      decode_global <= 1'b0;
      decode_subband <= 1'b0;
      decode_predict <= 1'b0;
      decode_select <= 32'd0;
      decode_register <= 8'd0;
      decode_word <= 4'd0;
      h_invalid <= 1'b0;
      step_invalid <= 1'b0;
    end else begin
      fetch_valid <= request_pop;
      decode_valid <= fetch_valid;
      decode_write <= fetch_write;
      decode_global <= fetch_addr[13:4] == 10'd0;
      decode_subband <= fetch_addr[13:8] == 6'b000100;
      decode_predict <= fetch_addr[13];
      for (int k = 0; k < 32; k++) begin
        decode_select[k] <= fetch_addr[13:8] == 6'b000100 && fetch_addr[7:3] == k[4:0];
      end
      for (int r = 0; r < 8; r++) begin
        decode_register[r] <= fetch_addr[2:0] == r[2:0];
      end
      decode_word <= fetch_addr[3:0];
      h_invalid <= fetch_data[6:4] == 3'd7;
      step_invalid <= fetch_data[31:0] < STEP_LOWEST || fetch_data[31:0] > STEP_HIGHEST;
    end
  end

  // SUBBAND REGISTERS
  // Every field has its own clock gate, open only when the field is written,
  // reset or swept, so the field simply loads the shared write data, which is
  // zero during the reset and the sweep. This saves a hold multiplexer per bit.
  // The write data is registered for its fan-out, and is zeroed from rst, one
  // cycle ahead of the local reset that opens the gates.
  assign quiet = reset || sweep_active;

  always_ff @(posedge clk) begin
    if (rst || quiet) begin
      write_data <= 32'd0;
    end else begin
      write_data <= fetch_data[31:0];
    end
  end

  for (genvar k = 0; k < 32; k++) begin : g_subband
    logic [5:0]  field_load;
    logic [5:0]  field_clk;
    logic        enable_bit;
    logic [1:0]  rcode_value;
    logic [2:0]  h_value;
    logic [31:0] step_value;
    logic [31:0] start_low;
    logic [15:0] start_high;
    logic [4:0]  commit_value;

    for (genvar r = 0; r < 8; r++) begin : g_strobe
      assign write_strobe[k][r] = decode_valid && decode_write && decode_select[k] && decode_register[r];
    end

    // Rate settings change only while the subband is disabled
    assign field_load[CTRL] = write_strobe[k][CTRL] && !busy[k];
    assign field_load[CONFIG] = write_strobe[k][CONFIG] && !enable_bit && !h_invalid;
    assign field_load[STEP] = write_strobe[k][STEP] && !enable_bit && !step_invalid;
    assign field_load[START_LO] = write_strobe[k][START_LO] && !enable_bit;
    assign field_load[START_HI] = write_strobe[k][START_HI] && !enable_bit;
    assign field_load[COMMIT] = write_strobe[k][COMMIT];

    for (genvar f = 0; f < 6; f++) begin : g_field
      ddc_clock_gate u_gate (
        .clk         (clk),
        .enable      (field_load[f] || quiet),
        .test_enable (scan_en),
        .gated_clk   (field_clk[f])
      );
    end

    always_ff @(posedge field_clk[CTRL]) begin
      enable_bit <= write_data[0];
    end

    always_ff @(posedge field_clk[CONFIG]) begin
      rcode_value <= write_data[1:0];
      h_value <= write_data[6:4];
    end

    // Reset to rho = 1, the one end of the valid range
    always_ff @(posedge field_clk[STEP]) begin
      if (quiet) begin
        step_value <= 32'h40000000;
      end else begin
        step_value <= write_data;
      end
    end

    always_ff @(posedge field_clk[START_LO]) begin
      start_low <= write_data;
    end

    always_ff @(posedge field_clk[START_HI]) begin
      start_high <= write_data[15:0];
    end

    always_ff @(posedge field_clk[COMMIT]) begin
      commit_value <= write_data[4:0];
    end

    assign enable[k] = enable_bit;
    assign rcode[k] = rcode_value;
    assign h[k] = h_value;
    assign step[k] = step_value;
    assign start[k] = {start_high, start_low};
    assign commit[k] = commit_value;

    // STICKY STATUS
    // A new event wins over a clear in the same cycle.
    always_ff @(posedge clk) begin
      if (reset) begin
        late[k] <= 1'b0;
        refused[k] <= 1'b0;
      end else begin
        if ((late_seen[0] && late_seen_subband[0] == 5'(k)) || (late_seen[1] && late_seen_subband[1] == 5'(k))) begin
          late[k] <= 1'b1;
        end else if (write_strobe[k][SUB_STATUS] && fetch_data[16]) begin
          late[k] <= 1'b0;
        end
        if ((write_strobe[k][CTRL] && busy[k])
            || (write_strobe[k][CONFIG] && (enable[k] || h_invalid))
            || (write_strobe[k][STEP] && (enable[k] || step_invalid))
            || ((write_strobe[k][START_LO] || write_strobe[k][START_HI]) && enable[k])) begin
          refused[k] <= 1'b1;
        end else if (write_strobe[k][SUB_STATUS] && fetch_data[17]) begin
          refused[k] <= 1'b0;
        end
      end
    end

    // READ VIEW
    assign register_view[k][0] = {29'd0, running[k], busy[k], enable[k]};
    assign register_view[k][1] = {25'd0, h[k], 2'd0, rcode[k]};
    assign register_view[k][2] = step[k];
    assign register_view[k][3] = start[k][31:0];
    assign register_view[k][4] = {16'd0, start[k][47:32]};
    assign register_view[k][5] = {27'd0, commit[k]};
    assign register_view[k][6] = {23'd0, next_loaded[k], 3'd0, rd_count[k]};
    assign register_view[k][7] = {14'd0, refused[k], late[k], drops[k]};
  end

  // One-hot selects, so the read is a wide AND-OR
  always_comb begin
    subband_word = 32'd0;
    for (int k = 0; k < 32; k++) begin
      for (int r = 0; r < 8; r++) begin
        if (decode_select[k] && decode_register[r]) begin
          subband_word = subband_word | register_view[k][r];
        end
      end
    end
  end

  // LATE EVENTS
  always_ff @(posedge clk) begin
    if (reset) begin
      late_seen <= 2'd0;
      late_seen_subband <= '0;
    end else begin
      late_seen <= late_valid;
      late_seen_subband <= late_subband;
    end
  end

  // GLOBAL REGISTERS
  assign global_enable = (decode_valid && decode_global) || reset || sweep_active;

  ddc_clock_gate u_global_gate (
    .clk         (clk),
    .enable      (global_enable),
    .test_enable (scan_en),
    .gated_clk   (global_clk)
  );

  // Reading a low word latches the high word of the same instant
  always_ff @(posedge global_clk) begin
    if (reset) begin
      index_low <= 32'd0;
      index_high <= 16'd0;
      pps_high <= 32'd0;
      index_set_value <= 48'd0;
    end else if (decode_valid && decode_global) begin
      if (decode_write && decode_word == INDEX_LO) begin
        index_low <= fetch_data[31:0];
      end
      if (decode_write && decode_word == INDEX_HI) begin
        index_set_value <= {fetch_data[15:0], index_low};
      end
      if (!decode_write && decode_word == INDEX_LO) begin
        index_high <= next_index[47:32];
      end
      if (!decode_write && decode_word == PPS_LO) begin
        pps_high <= {pps_count, pps_index[47:32]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      index_set_valid <= 1'b0;
      overrun <= 1'b0;
    end else begin
      index_set_valid <= decode_valid && decode_global && decode_write && decode_word == INDEX_HI;
      overrun <= overrun || engine_overrun;
    end
  end

  // READ RESPONSE
  always_ff @(posedge clk) begin
    if (reset) begin
      read_word <= 32'd0;
    end else if (decode_valid && decode_global) begin
      case (decode_word)
        INDEX_LO: read_word <= next_index[31:0];
        INDEX_HI: read_word <= {16'd0, index_high};
        PPS_LO: read_word <= pps_index[31:0];
        PPS_HI: read_word <= pps_high;
        default: read_word <= {sweep_done, overrun, 14'd0, overflow_count};
      endcase
    end else if (decode_valid && decode_subband) begin
      read_word <= subband_word;
    end else if (predict_ack) begin
      read_word <= predict_rdata[32 * predict_word +: 32];
    end
  end

  assign response_data = read_word;

  // PREDICT BANK ACCESS
  // One request at a time; the fields stay unchanged until the next request.
  assign predict_enable = (decode_valid && decode_predict) || quiet;

  ddc_clock_gate u_predict_gate (
    .clk         (clk),
    .enable      (predict_enable),
    .test_enable (scan_en),
    .gated_clk   (predict_clk)
  );

  always_ff @(posedge predict_clk) begin
    if (quiet) begin
      predict_write <= 1'b0;
      predict_addr <= 8'd0;
      predict_wdata <= 128'd0;
      predict_lane <= 1'b0;
      predict_word <= 2'd0;
    end else begin
      predict_write <= decode_write;
      predict_addr <= fetch_addr[9:2];
      predict_wdata <= fetch_data;
      predict_lane <= fetch_addr[10];
      predict_word <= fetch_addr[1:0];
    end
  end

  assign pred0_write = predict_write;
  assign pred0_addr = predict_addr;
  assign pred0_wdata = predict_wdata;
  assign pred1_write = predict_write;
  assign pred1_addr = predict_addr;
  assign pred1_wdata = predict_wdata;

  assign predict_ack = predict_wait && (predict_lane ? pred1_ack : pred0_ack);
  assign predict_rdata = predict_lane ? pred1_rdata : pred0_rdata;

  always_ff @(posedge clk) begin
    if (reset) begin
      pred0_req <= 1'b0;
      pred1_req <= 1'b0;
      predict_wait <= 1'b0;
    end else begin
      pred0_req <= decode_valid && decode_predict && !fetch_addr[10];
      pred1_req <= decode_valid && decode_predict && fetch_addr[10];
      if (decode_valid && decode_predict) begin
        predict_wait <= 1'b1;
      end else if (predict_ack) begin
        predict_wait <= 1'b0;
      end
    end
  end

  // RESPONSE
  // A fabric reset voids the request in execution: it completes, but its
  // response is dropped, since the fabric side no longer waits for it.
  always_ff @(posedge clk) begin
    if (reset) begin
      respond <= 1'b0;
      void_response <= 1'b0;
    end else begin
      if ((decode_valid && !decode_write && !decode_predict) || (predict_ack && !predict_write)) begin
        respond <= 1'b1;
      end else if (response_push || clear || void_response) begin
        respond <= 1'b0;
      end
      if (host_reset) begin
        void_response <= 1'b1;
      end else if (!busy_pipeline) begin
        void_response <= 1'b0;
      end
    end
  end

  assign response_push = respond && !response_full && !clear && !void_response;

endmodule
