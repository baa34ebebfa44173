// Register block

module atc_reg_block (
  input  logic        clk,
  input  logic        rst_pin_n,
  input  logic        rst_hold_n,
  input  logic        scan_en,

  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  // Byte address bits 1:0 and data bits 31:1 carry nothing that a register takes
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] reg_rdata,

  input  logic        lookup_event,
  input  logic        stall_event,
  input  logic        hit_event,
  input  logic        miss_event,
  input  logic        written_event,
  input  logic        poisoned_event,
  input  logic        unmatched_event,
  input  logic        failed_event,
  input  logic        inval_event,
  input  logic        completion_event,

  input  logic        pass_running,
  input  logic        completion_waiting,
  input  logic [5:0]  queued,
  input  logic [5:0]  entries_in_use,

  output logic        clear_all
);

  localparam logic [31:0] ID_VALUE = 32'h4154_4302;
  localparam int COUNTERS = 10;
  // Counters occupy words 4 to 13 (0x010 to 0x034)
  localparam logic [9:0] FIRST_COUNTER = 10'd4;
  // The bank registers clear_all, then clears its valid bits one cycle later
  localparam logic [1:0] FLUSH_CYCLES = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    FLUSH,
    ACK
  } port_state_t;

  logic                 request_q;
  logic                 write_q;
  logic [9:0]           word_q;
  logic                 wdata_q;
  port_state_t          state_q;
  logic [1:0]           flush_count_q;
  logic                 serve;
  logic                 flush_request;
  logic [31:0]          read_value;
  logic                 ack_next;
  logic [COUNTERS-1:0]  counter_event;
  logic [COUNTERS-1:0]  counter_clear;
  logic [31:0]          counter_q [COUNTERS];

  // Register the port pins
  always_ff @(posedge clk) begin
    request_q <= reg_req;
    write_q <= reg_write;
    word_q <= reg_addr[11:2];
    wdata_q <= reg_wdata[0];
  end

  // A request still high after reset is served as a new one
  assign serve = request_q & (state_q == IDLE);
  assign flush_request = serve & write_q & (word_q == 10'd1) & wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_hold_n) begin
      state_q <= IDLE;
      flush_count_q <= 2'd0;
    end else begin
      case (state_q)
        IDLE: begin
          if (flush_request) begin
            state_q <= FLUSH;
            flush_count_q <= FLUSH_CYCLES;
          end else if (serve) begin
            state_q <= ACK;
          end
        end
        FLUSH: begin
          flush_count_q <= flush_count_q - 2'd1;
          if (flush_count_q == 2'd0) begin
            state_q <= ACK;
          end
        end
        ACK: begin
          if (!request_q) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_hold_n) begin
      clear_all <= 1'b0;
    end else begin
      clear_all <= flush_request;
    end
  end

  // Answer the request
  // The reset pin reaches the acknowledge alone, as its last gate. The read data clears a cycle later from the hold flag.
  always_comb begin
    if (state_q == ACK) begin
      ack_next = request_q;
    end else if (serve & ~flush_request) begin
      ack_next = 1'b1;
    end else begin
      ack_next = (state_q == FLUSH) && (flush_count_q == 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    reg_ack <= rst_pin_n & (rst_hold_n & ack_next);
  end

  always_ff @(posedge clk) begin
    if (!rst_hold_n) begin
      reg_rdata <= 32'd0;
    end else if (state_q == ACK) begin
      reg_rdata <= request_q ? reg_rdata : 32'd0;
    end else if (serve & ~flush_request) begin
      reg_rdata <= write_q ? 32'd0 : read_value;
    end else begin
      reg_rdata <= 32'd0;
    end
  end

  // Select the read data
  always_comb begin
    read_value = 32'd0;
    case (word_q)
      10'd0: read_value = ID_VALUE;
      10'd2: read_value = {10'd0, entries_in_use, 2'd0, queued, 6'd0, completion_waiting, pass_running};
      default: begin
        for (int index = 0; index < COUNTERS; index++) begin
          if (word_q == FIRST_COUNTER + 10'(index)) begin
            read_value = counter_q[index];
          end
        end
      end
    endcase
  end

  // Count the events
  assign counter_event = {
    stall_event,
    completion_event,
    inval_event,
    failed_event,
    unmatched_event,
    poisoned_event,
    written_event,
    miss_event,
    hit_event,
    lookup_event
  };

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic counter_clk;
    logic counter_enable;

    // A write clears the counter and wins over an event in the same cycle
    assign counter_clear[index] = ~rst_hold_n | (serve & write_q & (word_q == FIRST_COUNTER + 10'(index)));
    assign counter_enable = counter_event[index] | counter_clear[index];

    atc_clock_gate u_gate (
      .clk         (clk),
      .enable      (counter_enable),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    logic [31:0] count;

    always_ff @(posedge counter_clk) begin
      if (counter_clear[index]) begin
        count <= 32'd0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign counter_q[index] = count;
  end

endmodule
