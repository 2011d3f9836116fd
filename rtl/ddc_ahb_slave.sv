// AHB-Lite slave on hclk, with the request and response FIFOs to the sample domain.
module ddc_ahb_slave (
  // AHB-LITE
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [15:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,        // ignored
  input  logic [3:0]   hprot,         // ignored
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  input  logic         scan_en,
  // SAMPLE DOMAIN
  input  logic         sample_clk,
  input  logic         sample_rst_n,
  input  logic         sweep_done,
  input  logic         crossing_clear,
  input  logic         crossing_open,
  output logic         crossing_close,
  output logic         request_valid,
  output logic         request_write,
  output logic [13:0]  request_addr,  // haddr[15:2]
  output logic [127:0] request_data,
  input  logic         request_pop,
  input  logic         response_push,
  input  logic [31:0]  response_data,
  output logic         response_full
);

  localparam logic [31:0] ID_VALUE = 32'h4D44_4443;

  typedef enum logic [2:0] {
    KIND_ERROR,
    KIND_ID,
    KIND_STATUS,
    KIND_IGNORE,
    KIND_STAGE,
    KIND_WRITE,
    KIND_READ
  } kind_t;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_WRITE,
    STATE_WAIT,
    STATE_READ_WAIT,
    STATE_HOLD,
    STATE_DONE,
    STATE_ERROR_FIRST,
    STATE_ERROR_LAST
  } state_t;

  logic         fabric_reset_n;
  logic         fabric_reset;
  logic         caught;
  logic         caught_seen;
  logic         sweep_done_seen;
  logic         sweep_done_last;
  logic         sweep_rise;
  logic         in_reset;
  logic         blocked;
  logic         ready_q;
  logic         open_seen;
  logic         crossing_ready;
  logic         fifo_clear;
  logic [2:0]   request_used;
  logic         request_push;
  logic [142:0] request_entry;
  logic [2:0]   response_used;
  logic         response_valid;
  logic         response_pop;
  logic [31:0]  response_word;
  logic         stage_clk;
  logic         stage_enable;
  logic [31:0]  stage [3];
  state_t       state;
  kind_t        kind;
  logic [13:0]  address;
  logic         hold_first;
  logic         hold_ending;
  kind_t        new_kind;
  logic         mapped;
  logic         accept;
  logic         write_push;
  logic         read_push;
  logic         stage_write;
  kind_t        decide_kind;
  state_t       decide_state;
  state_t       next_state;

  // FABRIC RESET
  ddc_reset_sync u_reset_sync (
    .clk       (hclk),
    .rst_in_n  (hresetn),
    .rst_out_n (fabric_reset_n)
  );

  always_ff @(posedge hclk) begin
    fabric_reset <= !fabric_reset_n;
  end

  // IN-RESET FLAG
  // The catcher is set at once by a sample reset of any length and stays set
  // until its synchronized copy has been seen, so no pulse is missed.
  ddc_reset_catch u_reset_catch (
    .clk    (hclk),
    .set_n  (sample_rst_n),
    .clear  (caught_seen),
    .caught (caught)
  );

  ddc_sync #(.WIDTH(1)) u_caught_sync (
    .clk (hclk),
    .d   (caught),
    .q   (caught_seen)
  );

  ddc_sync #(.WIDTH(1)) u_sweep_done_sync (
    .clk (hclk),
    .d   (sweep_done),
    .q   (sweep_done_seen)
  );

  assign sweep_rise = sweep_done_seen && !sweep_done_last;

  // Setting wins, so a sweep-done level left from before the reset never clears the flag
  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      sweep_done_last <= 1'b1;
      in_reset <= 1'b0;
    end else begin
      sweep_done_last <= sweep_done_seen;
      if (caught_seen) begin
        in_reset <= 1'b1;
      end else if (sweep_rise) begin
        in_reset <= 1'b0;
      end
    end
  end

  // The synchronized catcher blocks the crossing one cycle before the flag does
  assign blocked = in_reset || caught_seen;

  // CROSSING IDLE
  // Every fabric reset, however short, sets the close request, and the sample
  // side holds crossing_open low while it sees the request. The request clears
  // only once this side has seen the crossing closed after its own reset, so
  // a later open level was set after the sample side had emptied its FIFO ends.
  ddc_sync #(.WIDTH(1)) u_open_sync (
    .clk (hclk),
    .d   (crossing_open),
    .q   (open_seen)
  );

  always_ff @(posedge hclk or negedge fabric_reset_n) begin
    if (!fabric_reset_n) begin
      crossing_close <= 1'b1;
    end else if (!fabric_reset && !open_seen) begin
      crossing_close <= 1'b0;
    end
  end

  // Cleared asynchronously, so that it is low at the first edge after any pulse
  always_ff @(posedge hclk or negedge fabric_reset_n) begin
    if (!fabric_reset_n) begin
      crossing_ready <= 1'b0;
    end else if (!crossing_close && open_seen && request_used == 3'd0 && !response_valid) begin
      crossing_ready <= 1'b1;
    end
  end

  // CROSSING FIFOS
  assign fifo_clear = fabric_reset || blocked;

  ddc_async_fifo #(.WIDTH(143)) u_request_fifo (
    .write_clk   (hclk),
    .write_clear (fifo_clear),
    .write_valid (request_push),
    .write_data  (request_entry),
    .write_used  (request_used),
    .read_clk    (sample_clk),
    .read_clear  (crossing_clear),
    .read_ready  (request_pop),
    .read_valid  (request_valid),
    .read_data   ({request_write, request_addr, request_data}),
    .scan_en     (scan_en)
  );

  ddc_async_fifo #(.WIDTH(32)) u_response_fifo (
    .write_clk   (sample_clk),
    .write_clear (crossing_clear),
    .write_valid (response_push),
    .write_data  (response_data),
    .write_used  (response_used),
    .read_clk    (hclk),
    .read_clear  (fifo_clear),
    .read_ready  (response_pop),
    .read_valid  (response_valid),
    .read_data   (response_word),
    .scan_en     (scan_en)
  );

  assign response_full = response_used[2];

  // ADDRESS DECODE
  always_comb begin
    mapped = 1'b0;
    if (haddr[15:6] == 10'd0) begin
      case (haddr[5:2])
        4'd0, 4'd1, 4'd4, 4'd5, 4'd6, 4'd7, 4'd8: mapped = 1'b1;
        default: mapped = 1'b0;
      endcase
    end
    if (haddr[15:10] == 6'b000100 || haddr[15:13] == 3'b100) begin
      mapped = 1'b1;
    end
  end

  always_comb begin
    if (hsize != 3'b010 || haddr[1:0] != 2'b00 || !mapped) begin
      new_kind = KIND_ERROR;
    end else if (haddr[15:3] == 13'd0) begin
      if (hwrite) begin
        new_kind = KIND_IGNORE;
      end else if (haddr[2]) begin
        new_kind = KIND_STATUS;
      end else begin
        new_kind = KIND_ID;
      end
    end else if (!hwrite) begin
      new_kind = KIND_READ;
    end else if (haddr[15] && haddr[3:2] != 2'd3) begin
      new_kind = KIND_STAGE;
    end else begin
      new_kind = KIND_WRITE;
    end
  end

  // TRANSFER CONTROL
  // A write or staged word is held for three cycles and answered at the end,
  // when the synchronized catcher shows any sample reset that fell before its
  // address phase, even after a metastable first stage.
  assign accept = hsel && hready && htrans[1];
  assign hold_ending = state == STATE_HOLD && !hold_first;
  assign write_push = hold_ending && kind == KIND_WRITE && !blocked;
  assign stage_write = hold_ending && kind == KIND_STAGE && !blocked;
  assign read_push = state == STATE_WAIT && kind == KIND_READ && !blocked && crossing_ready && !request_used[2];
  assign request_push = write_push || read_push;

  assign decide_kind = accept ? new_kind : kind;

  always_comb begin
    decide_state = STATE_WAIT;
    case (decide_kind)
      KIND_ERROR: begin
        decide_state = STATE_ERROR_FIRST;
      end
      KIND_ID, KIND_IGNORE: begin
        if (blocked || crossing_ready) begin
          decide_state = STATE_DONE;
        end
      end
      KIND_STATUS: begin
        if (blocked || crossing_ready) begin
          decide_state = STATE_HOLD;
        end
      end
      KIND_STAGE: begin
        if (blocked) begin
          decide_state = STATE_ERROR_FIRST;
        end else if (crossing_ready) begin
          decide_state = STATE_WRITE;
        end
      end
      KIND_WRITE: begin
        if (blocked) begin
          decide_state = STATE_ERROR_FIRST;
        end else if (crossing_ready && !request_used[2]) begin
          decide_state = STATE_WRITE;
        end
      end
      default: begin
        if (blocked) begin
          decide_state = STATE_ERROR_FIRST;
        end else if (!accept && read_push) begin
          decide_state = STATE_READ_WAIT;
        end
      end
    endcase
  end

  always_comb begin
    case (state)
      STATE_WAIT: begin
        next_state = decide_state;
      end
      STATE_WRITE: begin
        next_state = STATE_HOLD;
      end
      STATE_READ_WAIT: begin
        if (blocked) begin
          next_state = STATE_ERROR_FIRST;
        end else if (response_valid) begin
          next_state = STATE_DONE;
        end else begin
          next_state = STATE_READ_WAIT;
        end
      end
      STATE_HOLD: begin
        if (hold_first) begin
          next_state = STATE_HOLD;
        end else if (blocked && kind != KIND_STATUS) begin
          next_state = STATE_ERROR_FIRST;
        end else begin
          next_state = STATE_DONE;
        end
      end
      STATE_ERROR_FIRST: begin
        next_state = STATE_ERROR_LAST;
      end
      default: begin
        next_state = accept ? decide_state : STATE_IDLE;
      end
    endcase
  end

  assign response_pop = state == STATE_READ_WAIT && !blocked && response_valid;

  // hresetn clears these directly, so the first edge after it rises finds
  // them idle. The master drives IDLE throughout the reset, which keeps their
  // inputs at the reset values when hresetn is released.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= STATE_IDLE;
      ready_q <= 1'b1;
      hresp <= 1'b0;
    end else begin
      state <= next_state;
      ready_q <= next_state == STATE_IDLE || next_state == STATE_DONE || next_state == STATE_ERROR_LAST;
      hresp <= next_state == STATE_ERROR_FIRST || next_state == STATE_ERROR_LAST;
    end
  end

  always_ff @(posedge hclk) begin
    if (accept) begin
      kind <= new_kind;
      address <= haddr[15:2];
    end
    hold_first <= next_state == STATE_HOLD && state != STATE_HOLD;
  end

  // REGISTERED OUTPUTS
  assign hreadyout = ready_q;

  always_ff @(posedge hclk) begin
    if (response_pop) begin
      hrdata <= response_word;
    end else if (hold_ending) begin
      hrdata <= {31'd0, blocked};
    end else if (next_state == STATE_DONE && decide_kind == KIND_ID) begin
      hrdata <= ID_VALUE;
    end
  end

  // PREDICT STAGING
  assign stage_enable = stage_write || fabric_reset;

  ddc_clock_gate u_stage_gate (
    .clk         (hclk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (fabric_reset) begin
      stage[0] <= 32'd0;
      stage[1] <= 32'd0;
      stage[2] <= 32'd0;
    end else if (stage_write) begin
      stage[address[1:0]] <= hwdata;
    end
  end

  // Word 3 of a predict entry carries the staged words 0 to 2
  assign request_entry[142] = kind == KIND_WRITE;
  assign request_entry[141:128] = address;
  assign request_entry[127:96] = hwdata;
  assign request_entry[95:64] = stage[2];
  assign request_entry[63:32] = stage[1];
  assign request_entry[31:0] = address[13] ? stage[0] : hwdata;

endmodule
