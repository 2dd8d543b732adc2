// Command executor in the solver domain.
// It receives one whole request from the command FIFO into its request buffer,
// applies the session and sequence rules, runs the request on the register bus or
// queues a capture readout, and sends the reply with the host's address words to
// the reply FIFO. The reply of the last executed request is kept for repeats.
// After a solver clock loss it refuses to run a core until the host has read
// that core's CRC from a scan started since the loss.

module kh_eth_exec #(
  parameter int BUS_TIMEOUT = 1024
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_rst,
  input  logic [31:0] boot_count,

  input  logic [32:0] cmd_data,
  input  logic        cmd_valid,
  output logic        cmd_take,
  input  logic        cmd_abort,

  output logic        reply_write,
  output logic [32:0] reply_data,
  output logic        reply_commit,
  input  logic        reply_full,
  input  logic        reply_abort,

  output logic        ro_req_write,
  output logic [31:0] ro_req_data,
  output logic        ro_req_commit,
  output logic        ro_req_discard,
  input  logic        ro_req_full,
  input  logic [5:0]  ro_req_count,
  input  logic        ro_req_abort,

  output logic        bus_req,
  output logic        bus_we,
  output logic [23:0] bus_addr,
  output logic [31:0] bus_wdata,
  output logic        bus_abort,
  input  logic        bus_ack,
  input  logic [31:0] bus_rdata,
  input  logic        bus_err
);

  localparam logic [31:0] MAGIC = 32'h4B48_494C;
  localparam logic [7:0] OP_OPEN = 8'd1;
  localparam logic [7:0] OP_READ = 8'd2;
  localparam logic [7:0] OP_WRITE = 8'd3;
  localparam logic [7:0] OP_READOUT = 8'd4;
  localparam logic [7:0] STATUS_DONE = 8'd0;
  localparam logic [7:0] STATUS_REFUSED = 8'd1;
  localparam logic [7:0] STATUS_BAD = 8'd2;
  localparam logic [7:0] STATUS_STALE = 8'd3;
  localparam logic [8:0] MAX_WORDS = 9'd264;
  localparam logic [5:0] RO_REQ_DEPTH = 6'd32;

  typedef enum logic [3:0] {
    RECEIVE, SKIP, RULES, DECIDE, CHECK, FETCH, ISSUE, WAIT_ACK, QUEUE, FINISH,
    SEND_ADDR, SEND_WAIT, SEND_DATA
  } state_t;
  state_t state;

  typedef enum logic [2:0] {DROP, EXECUTE_OPEN, EXECUTE, REPLAY, STALE} action_t;
  action_t action, decision;

  // Request fields
  logic [47:0] host_mac;
  logic [15:0] host_port;
  logic [31:0] host_ip, magic, session_number, sequence_number, address;
  logic [7:0] opcode, count_field;
  logic [8:0] words_in;
  logic [8:0] count;

  assign count = (count_field == 8'd0) ? 9'd256 : {1'b0, count_field};
  assign cmd_take = (state == RECEIVE || state == SKIP) && cmd_valid && !cmd_abort;

  // Request data buffer
  logic [31:0] request_mem [0:255];
  logic [31:0] request_word;
  logic [7:0] request_read;

  always_ff @(posedge clk)
    if (state == RECEIVE && cmd_valid && !cmd_abort && words_in >= 9'd8 && words_in < MAX_WORDS)
      request_mem[8'(words_in - 9'd8)] <= cmd_data[31:0];

  always_ff @(posedge clk)
    request_word <= request_mem[request_read];

  // Stored reply
  logic [31:0] reply_mem [0:255];
  logic [31:0] reply_word_mem, reply_word;
  logic [7:0] reply_read;
  logic [8:0] send_index;
  logic reply_mem_write;
  logic [7:0] reply_mem_index;
  logic [31:0] reply_mem_data;

  always_ff @(posedge clk)
    if (reply_mem_write) reply_mem[reply_mem_index] <= reply_mem_data;

  assign reply_read = 8'(send_index - 9'd9);

  // The stored word is registered again in the fabric, because the EBR clock-to-output
  // delay leaves too little of the cycle for the reply multiplexer.
  always_ff @(posedge clk) begin
    reply_word_mem <= reply_mem[reply_read];
    reply_word <= reply_word_mem;
  end

  // Session and sequence rules
  logic session_open, newest_valid, session_newer;
  logic [31:0] current_session, last_sequence, newest_session, session_step;

  assign session_step = session_number - newest_session;
  assign session_newer = !newest_valid || (session_step != 32'd0 && !session_step[31]);

  always_comb begin
    if (magic != MAGIC) action = DROP;
    else if (opcode == OP_OPEN && session_newer) action = EXECUTE_OPEN;
    else if (!session_open || session_number != current_session) action = STALE;
    else if (sequence_number == last_sequence + 32'd1) action = EXECUTE;
    else if (sequence_number == last_sequence) action = REPLAY;
    else action = DROP;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) decision <= DROP;
    else decision <= action;

  // The newest session number survives control resets, so that a delayed copy of an
  // old open-session request cannot reopen its session after a reset.
  always_ff @(posedge clk or posedge cfg_rst)
    if (cfg_rst) begin
      newest_valid <= 1'b0;
      newest_session <= '0;
    end else if (state == DECIDE && decision == EXECUTE_OPEN) begin
      newest_valid <= 1'b1;
      newest_session <= session_number;
    end

  // Resume block after a solver clock loss
  typedef enum logic [1:0] {CHECKED, WAIT_SCAN, WAIT_STATUS, WAIT_CRC} check_t;
  check_t check [3];
  logic [2:0] cfg_settle;
  logic boot_seen;
  logic [1:0] access_core;
  logic access_is_core, run_blocked;

  assign access_is_core = bus_addr[23:20] != 4'd0 && bus_addr[23:22] == 2'd0;
  assign access_core = 2'(bus_addr[21:20] - 2'd1);

  // The boot count advances by one after every control reset. One outside
  // the configuration reset comes only from a loss of the solver clock. The
  // two resets of the reset command can leave their synchronizers a cycle
  // apart, so the first cycles after the configuration reset only follow
  // the count.
  always_ff @(posedge clk or posedge cfg_rst)
    if (cfg_rst) cfg_settle <= '0;
    else cfg_settle <= {cfg_settle[1:0], 1'b1};

  always_ff @(posedge clk or posedge cfg_rst)
    if (cfg_rst) begin
      boot_seen <= 1'b0;
      for (int c = 0; c < 3; c++) check[c] <= CHECKED;
    end else if (!cfg_settle[2]) begin
      boot_seen <= boot_count[0];
    end else if (boot_count[0] != boot_seen) begin
      boot_seen <= boot_count[0];
      for (int c = 0; c < 3; c++) check[c] <= WAIT_SCAN;
    end else if (state == WAIT_ACK && bus_ack && !bus_err && access_is_core && check[access_core] != CHECKED) begin
      if (bus_we && bus_addr[19:0] == 20'h0 && bus_wdata[4]) check[access_core] <= WAIT_STATUS;
      else if (!bus_we && bus_addr[19:0] == 20'h4 && !bus_rdata[2] && check[access_core] == WAIT_STATUS)
        check[access_core] <= WAIT_CRC;
      else if (!bus_we && bus_addr[19:0] == 20'h8 && check[access_core] == WAIT_CRC) check[access_core] <= CHECKED;
    end

  // Request checks
  logic [25:0] end_address;
  logic range_ok, shape_ok;
  logic [8:0] word_index;
  logic [23:0] access_address;

  assign end_address = {2'd0, address[23:0]} + {15'd0, count, 2'd0};
  assign range_ok = address[31:24] == 8'd0 && address[1:0] == 2'd0 && end_address <= 26'h100_0000;

  // The access address is registered while the word is fetched, a cycle before its use
  always_ff @(posedge clk or posedge rst)
    if (rst) access_address <= '0;
    else access_address <= address[23:0] + {13'd0, word_index, 2'd0};

  // Checked in ISSUE, on the address and data that it puts on the bus
  logic [1:0] issue_core;
  assign issue_core = 2'(access_address[21:20] - 2'd1);
  assign run_blocked = opcode == OP_WRITE && access_address[23:20] != 4'd0 && access_address[23:22] == 2'd0 &&
                       access_address[19:0] == 20'h0 && request_word[0] && check[issue_core] != CHECKED;

  always_comb
    case (opcode)
      OP_OPEN: shape_ok = words_in == 9'd8;
      OP_READ: shape_ok = words_in == 9'd8 && range_ok;
      OP_WRITE: shape_ok = words_in == 9'd8 + count && range_ok;
      OP_READOUT: shape_ok = words_in == 9'd11 && count_field == 8'd3;
      default: shape_ok = 1'b0;
    endcase

  // Reply being sent
  logic [7:0] send_opcode, send_status, stored_opcode, stored_status;
  logic [31:0] send_session, send_sequence;
  logic [8:0] send_words, stored_words;
  logic send_stored;
  logic [7:0] status;
  logic [10:0] timer;
  logic [3:0] queue_step;

  assign send_words = send_stored ? stored_words : 9'd0;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state <= RECEIVE;
      words_in <= '0;
      host_mac <= '0;
      host_port <= '0;
      host_ip <= '0;
      magic <= '0;
      opcode <= '0;
      count_field <= '0;
      session_number <= '0;
      sequence_number <= '0;
      address <= '0;
      session_open <= 1'b0;
      current_session <= '0;
      last_sequence <= '0;
      stored_opcode <= '0;
      stored_status <= '0;
      stored_words <= '0;
      send_opcode <= '0;
      send_status <= '0;
      send_session <= '0;
      send_sequence <= '0;
      send_stored <= 1'b0;
      send_index <= '0;
      status <= '0;
      word_index <= '0;
      timer <= '0;
      request_read <= '0;
      reply_mem_write <= 1'b0;
      reply_mem_index <= '0;
      reply_mem_data <= '0;
      bus_req <= 1'b0;
      bus_we <= 1'b0;
      bus_addr <= '0;
      bus_wdata <= '0;
      bus_abort <= 1'b0;
      ro_req_write <= 1'b0;
      ro_req_data <= '0;
      ro_req_commit <= 1'b0;
      ro_req_discard <= 1'b0;
      queue_step <= '0;
      reply_write <= 1'b0;
      reply_data <= '0;
      reply_commit <= 1'b0;
    end else begin
      bus_req <= 1'b0;
      bus_abort <= 1'b0;
      reply_mem_write <= 1'b0;
      ro_req_write <= 1'b0;
      ro_req_commit <= 1'b0;
      ro_req_discard <= 1'b0;
      reply_write <= 1'b0;
      reply_commit <= 1'b0;

      case (state)
        // Receive one request
        RECEIVE:
          if (cmd_abort) begin
            words_in <= '0;
          end else if (cmd_valid) begin
            case (words_in)
              9'd0: host_mac[47:16] <= cmd_data[31:0];
              9'd1: {host_mac[15:0], host_port} <= cmd_data[31:0];
              9'd2: host_ip <= cmd_data[31:0];
              9'd3: magic <= cmd_data[31:0];
              9'd4: {opcode, count_field} <= cmd_data[31:16];
              9'd5: session_number <= cmd_data[31:0];
              9'd6: sequence_number <= cmd_data[31:0];
              9'd7: address <= cmd_data[31:0];
              default: ;
            endcase
            if (cmd_data[32]) begin
              words_in <= (words_in >= 9'd7) ? words_in + 1'b1 : 9'd0;
              if (words_in >= 9'd7) state <= RULES;
            end else if (words_in == MAX_WORDS - 9'd1) begin
              state <= SKIP;
            end else begin
              words_in <= words_in + 1'b1;
            end
          end

        SKIP:
          if (cmd_abort || (cmd_valid && cmd_data[32])) begin
            words_in <= '0;
            state <= RECEIVE;
          end

        // The decision is registered before it is acted on, to keep the 32-bit
        // comparisons of the rules out of the wide enable logic of DECIDE
        RULES:
          state <= DECIDE;

        DECIDE: begin
          send_opcode <= opcode | 8'h80;
          send_session <= session_number;
          send_sequence <= sequence_number;
          send_stored <= 1'b0;
          word_index <= '0;
          status <= STATUS_DONE;
          case (decision)
            EXECUTE_OPEN: begin
              session_open <= 1'b1;
              current_session <= session_number;
              last_sequence <= sequence_number;
              state <= CHECK;
            end
            EXECUTE: begin
              last_sequence <= sequence_number;
              state <= CHECK;
            end
            REPLAY: begin
              send_opcode <= stored_opcode;
              send_status <= stored_status;
              send_stored <= 1'b1;
              state <= SEND_ADDR;
            end
            STALE: begin
              send_status <= STATUS_STALE;
              state <= SEND_ADDR;
            end
            default: begin
              words_in <= '0;
              state <= RECEIVE;
            end
          endcase
        end

        // Run the request
        CHECK:
          if (!shape_ok) begin
            status <= STATUS_BAD;
            state <= FINISH;
          end else if (opcode == OP_READ || opcode == OP_WRITE) begin
            request_read <= '0;
            state <= FETCH;
          end else if (opcode == OP_READOUT) begin
            if (ro_req_abort || ro_req_full || ro_req_count > RO_REQ_DEPTH - 6'd9) begin
              status <= STATUS_REFUSED;
              state <= FINISH;
            end else begin
              queue_step <= '0;
              state <= QUEUE;
            end
          end else begin
            state <= FINISH;
          end

        FETCH:
          state <= ISSUE;

        ISSUE:
          if (run_blocked) begin
            status <= STATUS_REFUSED;
            state <= FINISH;
          end else begin
            bus_req <= 1'b1;
            bus_we <= opcode == OP_WRITE;
            bus_addr <= access_address;
            bus_wdata <= request_word;
            timer <= '0;
            state <= WAIT_ACK;
          end

        WAIT_ACK:
          if (bus_ack) begin
            if (bus_err) begin
              status <= STATUS_REFUSED;
              state <= FINISH;
            end else begin
              reply_mem_write <= opcode == OP_READ;
              reply_mem_data <= bus_rdata;
              reply_mem_index <= word_index[7:0];
              word_index <= word_index + 1'b1;
              request_read <= request_read + 1'b1;
              if (word_index + 9'd1 == count) state <= FINISH;
              else state <= FETCH;
            end
          end else if (timer == 11'(BUS_TIMEOUT - 1)) begin
            bus_abort <= 1'b1;
            status <= STATUS_BAD;
            state <= FINISH;
          end else begin
            timer <= timer + 1'b1;
          end

        // Readout request
        QUEUE:
          if (ro_req_abort || ro_req_full) begin
            ro_req_discard <= 1'b1;
            status <= STATUS_REFUSED;
            state <= FINISH;
          end else begin
            ro_req_write <= 1'b1;
            queue_step <= queue_step + 1'b1;
            request_read <= 8'(queue_step - 4'd4);
            case (queue_step)
              4'd0: ro_req_data <= session_number;
              4'd1: ro_req_data <= sequence_number;
              4'd2: ro_req_data <= boot_count;
              4'd3: ro_req_data <= host_mac[47:16];
              4'd4: ro_req_data <= {host_mac[15:0], host_port};
              4'd5: ro_req_data <= host_ip;
              default: ro_req_data <= request_word;
            endcase
            if (queue_step == 4'd8) begin
              ro_req_commit <= 1'b1;
              state <= FINISH;
            end
          end

        // Store the reply
        FINISH: begin
          stored_opcode <= opcode | 8'h80;
          stored_status <= status;
          stored_words <= (opcode == OP_READ && status == STATUS_DONE) ? count : 9'd0;
          send_opcode <= opcode | 8'h80;
          send_status <= status;
          send_stored <= 1'b1;
          send_index <= '0;
          state <= SEND_ADDR;
        end

        // Send the reply
        SEND_ADDR:
          state <= SEND_WAIT;

        SEND_WAIT:
          state <= SEND_DATA;

        SEND_DATA:
          if (reply_abort) begin
            send_index <= '0;
            words_in <= '0;
            state <= RECEIVE;
          end else if (!reply_full) begin
            reply_write <= 1'b1;
            send_index <= send_index + 1'b1;
            state <= SEND_ADDR;
            case (send_index)
              9'd0: reply_data <= {1'b0, 5'd0, send_words + 9'd5, 2'd0, host_port};
              9'd1: reply_data <= {1'b0, host_mac[47:16]};
              9'd2: reply_data <= {1'b0, host_mac[15:0], 16'd0};
              9'd3: reply_data <= {1'b0, host_ip};
              9'd4: reply_data <= {1'b0, MAGIC};
              9'd5: reply_data <= {1'b0, send_opcode, send_status, 16'd0};
              9'd6: reply_data <= {1'b0, send_session};
              9'd7: reply_data <= {1'b0, send_sequence};
              9'd8: reply_data <= {send_words == 9'd0, boot_count};
              default: reply_data <= {send_index == send_words + 9'd8, reply_word};
            endcase
            if (send_index == send_words + 9'd8) begin
              reply_commit <= 1'b1;
              send_index <= '0;
              words_in <= '0;
              state <= RECEIVE;
            end
          end

        default: state <= RECEIVE;
      endcase
    end

endmodule
