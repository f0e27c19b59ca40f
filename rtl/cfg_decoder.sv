module cfg_decoder
  import dpd_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        release_n,

  input  logic [31:0] cfg_in_data,
  input  logic        cfg_in_valid,
  output logic        cfg_in_ready,
  output logic [31:0] cfg_out_data,
  output logic        cfg_out_valid,
  input  logic        cfg_out_ready,

  output logic [5:0]  request_valid,
  output logic        request_write,
  output logic [15:0] request_addr,
  output logic [31:0] request_wdata,

  input  logic        response_valid,
  input  logic [31:0] response_data
);

  typedef enum logic [1:0] {
    HEADER,
    WRITE_DATA,
    READ_ISSUE,
    READ_DRAIN
  } state_t;

  localparam int QUEUE_DEPTH = 4;

  logic        word_valid;
  logic [31:0] word;

  state_t      state;
  state_t      state_next;
  logic [7:0]  remaining;
  logic [15:0] address;
  logic [2:0]  target;
  logic        drop;
  logic [15:0] status_header;
  logic [7:0]  status_code;
  logic        outstanding;
  logic [15:0] request_address;
  logic [2:0]  request_target;
  logic        read_header_waiting;

  logic [1:0]  header_op;
  logic [2:0]  header_target;
  logic [7:0]  header_status;
  logic [31:0] status_word;

  logic        enqueue;
  logic [31:0] enqueue_word;
  logic        dequeue;
  logic [31:0] queue [QUEUE_DEPTH];
  logic [2:0]  count;
  logic [2:0]  count_next;

  logic        issue_write;
  logic        issue_read;

  // input register: a word is taken at every edge with cfg_in_valid and cfg_in_ready
  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= cfg_in_valid && cfg_in_ready;
    end
  end

  always_ff @(posedge clk) begin
    word <= cfg_in_data;
  end

  // header checks in the order op, target, reserved bits
  assign header_op = word[31:30];
  assign header_target = word[29:27];

  always_comb begin
    if ((header_op != PACKET_OP_WRITE) && (header_op != PACKET_OP_READ)) begin
      header_status = STATUS_INVALID_OP;
    end else if (header_target > TARGET_TOP) begin
      header_status = STATUS_INVALID_TARGET;
    end else if (word[26:24] != 3'd0) begin
      header_status = STATUS_RESERVED_BITS;
    end else begin
      header_status = STATUS_OK;
    end
  end

  always_comb begin
    state_next = state;
    enqueue = 1'b0;
    enqueue_word = '0;
    issue_write = 1'b0;
    issue_read = 1'b0;
    case (state)
      HEADER: begin
        if (word_valid) begin
          enqueue_word = {word[31:27], 3'd0, word[23:16], 8'd0, header_status};
          if (header_status == STATUS_INVALID_OP) begin
            enqueue = 1'b1;
          end else if (header_op == PACKET_OP_WRITE) begin
            state_next = WRITE_DATA;
          end else begin
            enqueue = 1'b1;
            if (header_status == STATUS_OK) begin
              issue_read = 1'b1;
              state_next = (word[23:16] == 8'd0) ? READ_DRAIN : READ_ISSUE;
            end
          end
        end
      end
      WRITE_DATA: begin
        if (word_valid) begin
          issue_write = !drop;
          if (remaining == 8'd0) begin
            enqueue = 1'b1;
            enqueue_word = status_word;
            state_next = HEADER;
          end
        end
      end
      READ_ISSUE: begin
        if (response_valid && outstanding) begin
          enqueue = 1'b1;
          enqueue_word = response_data;
        end
        issue_read = (!outstanding || response_valid) && (count < 3'(QUEUE_DEPTH - 1));
        if (issue_read && (remaining == 8'd0)) begin
          state_next = READ_DRAIN;
        end
      end
      READ_DRAIN: begin
        if (response_valid && outstanding) begin
          enqueue = 1'b1;
          enqueue_word = response_data;
        end
        if (!outstanding && (count_next == 3'd0)) begin
          state_next = HEADER;
        end
      end
      default: state_next = HEADER;
    endcase
  end

  // status echoes op, target and count, with the reserved bits as zero
  assign status_word = {status_header, 8'd0, status_code};

  // packet state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= HEADER;
      remaining <= '0;
      address <= '0;
      target <= '0;
      drop <= 1'b0;
      status_header <= '0;
      status_code <= '0;
      outstanding <= 1'b0;
    end else begin
      state <= state_next;
      if (state == HEADER && word_valid) begin
        remaining <= issue_read ? word[23:16] - 8'd1 : word[23:16];
        address <= issue_read ? word[15:0] + 16'd1 : word[15:0];
        target <= header_target;
        drop <= (header_status != STATUS_OK);
        status_header <= {word[31:27], 3'd0, word[23:16]};
        status_code <= header_status;
      end else if ((state == WRITE_DATA && word_valid) || issue_read) begin
        remaining <= remaining - 8'd1;
        address <= address + 16'd1;
      end
      if (issue_read) begin
        outstanding <= 1'b1;
      end else if (response_valid) begin
        outstanding <= 1'b0;
      end
    end
  end

  // a read header's first request leaves from the header itself, so it reaches its target with
  // the same latency as a write
  assign request_address = (state == HEADER) ? word[15:0] : address;
  assign request_target = (state == HEADER) ? header_target : target;

  // requests, one valid for each target
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= '0;
      request_write <= 1'b0;
      request_addr <= '0;
      request_wdata <= '0;
    end else if (issue_write || issue_read) begin
      request_valid <= 6'd1 << request_target;
      request_write <= issue_write;
      request_addr <= request_address;
      request_wdata <= issue_write ? word : '0;
    end else begin
      request_valid <= '0;
      request_write <= 1'b0;
      request_addr <= '0;
      request_wdata <= '0;
    end
  end

  // output queue; its first entry is the cfg_out register
  assign dequeue = cfg_out_valid && cfg_out_ready;
  assign count_next = count + 3'(enqueue) - 3'(dequeue);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      cfg_out_valid <= 1'b0;
    end else begin
      count <= count_next;
      cfg_out_valid <= count_next != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      if (dequeue) begin
        if (enqueue && (3'(slot) == count - 3'd1)) begin
          queue[slot] <= enqueue_word;
        end else if (slot < QUEUE_DEPTH - 1) begin
          queue[slot] <= queue[slot + 1];
        end
      end else if (enqueue && (3'(slot) == count)) begin
        queue[slot] <= enqueue_word;
      end
    end
  end

  assign cfg_out_data = queue[0];

  // Ready is a register, so the word taken at the coming edge is looked at on the pins: if it is a
  // read header that will be served, ready is already low in the cycle after it is taken.
  assign read_header_waiting = cfg_in_valid && cfg_in_ready && (state_next == HEADER)
                             && (cfg_in_data[31:30] == PACKET_OP_READ) && (cfg_in_data[29:27] <= TARGET_TOP)
                             && (cfg_in_data[26:24] == 3'd0);

  // low in reset, through a read, and while two or more words wait at cfg_out
  always_ff @(posedge clk) begin
    if (!release_n) begin
      cfg_in_ready <= 1'b0;
    end else begin
      cfg_in_ready <= (state_next == HEADER || state_next == WRITE_DATA) && !read_header_waiting
                    && (count_next < 3'd2);
    end
  end

endmodule
