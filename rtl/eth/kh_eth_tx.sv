// Frame builder and transmit MAC in the eth_tx domain.
// It takes whole messages from three FIFOs in turn (command replies, ARP and ICMP
// replies, capture readout frames), reads each message's address words first and
// then sends preamble, generated headers, the message words, padding and the frame
// check sequence. A FIFO abort or a malformed message ends the frame with TX_ER.

module kh_eth_tx #(
  parameter logic [47:0] DEVICE_MAC = 48'h02_4B_48_49_4C_00,
  parameter logic [31:0] DEVICE_IP = 32'hC0_A8_01_80,
  parameter logic [15:0] UDP_PORT = 16'd19272
) (
  input  logic        clk,
  input  logic        rst,

  input  logic [32:0] reply_data,
  input  logic        reply_valid,
  output logic        reply_take,
  input  logic        reply_abort,

  input  logic [32:0] local_data,
  input  logic        local_valid,
  output logic        local_take,
  input  logic        local_abort,

  input  logic [35:0] ro_data,
  input  logic        ro_valid,
  output logic        ro_take,
  input  logic        ro_abort,

  output logic [7:0]  tx_byte,
  output logic [1:0]  tx_ctl
);

  localparam logic [1:0] SRC_REPLY = 2'd0;
  localparam logic [1:0] SRC_LOCAL = 2'd1;
  localparam logic [1:0] SRC_READOUT = 2'd2;
  localparam logic [7:0] KIND_ARP = 8'd1;
  localparam logic [7:0] KIND_ICMP = 8'd2;
  localparam logic [10:0] READOUT_STREAM = 11'd1036;

  // Compare with a constant, written out bit by bit, because yosys gives every
  // relational operator a carry chain even against a constant
  function automatic logic below(input logic [10:0] value, input logic [10:0] limit);
    logic result;
    result = 1'b0;
    for (int i = 0; i < 11; i++) result = (!value[i] && limit[i]) || (value[i] == limit[i] && result);
    return result;
  endfunction

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c;
    c = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++) c = (c >> 1) ^ (c[0] ? 32'hEDB8_8320 : 32'd0);
    return c;
  endfunction

  typedef enum logic [2:0] {IDLE, LOAD, PREAMBLE, BODY, FCS, GAP, DRAIN} state_t;
  state_t state;
  logic [3:0] count;

  // Selected source
  logic [1:0] src, next_src;
  logic [35:0] head;
  logic head_valid, head_abort, source_abort;
  logic take;

  always_comb begin
    case (src)
      SRC_REPLY: begin
        head = {3'd0, reply_data};
        head_valid = reply_valid;
        source_abort = reply_abort;
      end
      SRC_LOCAL: begin
        head = {3'd0, local_data};
        head_valid = local_valid;
        source_abort = local_abort;
      end
      default: begin
        head = ro_data;
        head_valid = ro_valid;
        source_abort = ro_abort;
      end
    endcase
  end

  // The abort is registered once more, because it comes from the far side of the FIFO.
  // A frame cut by it may first run one cycle into DRAIN, and it still ends with TX_ER.
  always_ff @(posedge clk or posedge rst)
    if (rst) head_abort <= 1'b0;
    else head_abort <= source_abort;

  assign reply_take = take && src == SRC_REPLY;
  assign local_take = take && src == SRC_LOCAL;
  assign ro_take = take && src == SRC_READOUT;

  // Round robin from the source after the last one served
  always_comb
    case (src)
      SRC_REPLY: next_src = local_valid ? SRC_LOCAL : (ro_valid ? SRC_READOUT : SRC_REPLY);
      SRC_LOCAL: next_src = ro_valid ? SRC_READOUT : (reply_valid ? SRC_REPLY : SRC_LOCAL);
      default: next_src = reply_valid ? SRC_REPLY : (local_valid ? SRC_LOCAL : SRC_READOUT);
    endcase

  // Address words
  logic [31:0] words [6];
  logic [2:0] word_index, word_total;
  logic is_readout, load_arp, load_icmp;
  logic [15:0] load_stream, load_udp_len;

  // The kind of a local message is decoded a cycle after words[0] is written. It is
  // first needed with the fourth address word, so the decode stays out of the LOAD paths.
  logic kind_arp, kind_icmp;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      kind_arp <= 1'b0;
      kind_icmp <= 1'b0;
    end else begin
      kind_arp <= words[0][15:8] == KIND_ARP;
      kind_icmp <= words[0][15:8] == KIND_ICMP;
    end

  assign is_readout = src == SRC_READOUT;
  assign load_arp = src == SRC_LOCAL && kind_arp;
  assign load_icmp = src == SRC_LOCAL && kind_icmp;
  assign word_total = is_readout ? 3'd6 : 3'd4;
  assign load_stream = is_readout ? 16'(READOUT_STREAM) : (load_arp ? 16'd0 : words[0][31:16]);
  assign load_udp_len = 16'd8 + (is_readout ? 16'd20 + 16'(READOUT_STREAM) : words[0][31:16]);

  // Frame fields, fixed when the address words are in
  logic is_arp, is_icmp;
  logic [47:0] dst_mac;
  logic [31:0] dst_ip;
  logic [15:0] dst_port, ip_total, udp_len, icmp_len;
  logic [10:0] gen_last;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      is_arp <= 1'b0;
      is_icmp <= 1'b0;
      dst_mac <= '0;
      dst_ip <= '0;
      dst_port <= '0;
      icmp_len <= '0;
      udp_len <= '0;
      gen_last <= '0;
    end else if (state == LOAD) begin
      is_arp <= load_arp;
      is_icmp <= load_icmp;
      dst_mac <= is_readout ? {words[3], words[4][31:16]} : {words[1], words[2][31:16]};
      dst_ip <= is_readout ? words[5] : words[3];
      dst_port <= is_readout ? words[4][15:0] : words[0][15:0];
      icmp_len <= load_stream;
      udp_len <= load_udp_len;
      gen_last <= is_readout ? 11'd61 : (load_icmp ? 11'd33 : 11'd41);
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) ip_total <= '0;
    else ip_total <= 16'd20 + (is_icmp ? icmp_len : udp_len);

  // IPv4 header checksum, over the first six cycles of the preamble
  logic [15:0] ip_id, ip_sum_field;
  logic [19:0] ip_fixed, ip_variable, ip_sum;
  logic [16:0] ip_fold;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ip_fixed <= '0;
      ip_variable <= '0;
      ip_sum <= '0;
      ip_fold <= '0;
      ip_sum_field <= '0;
    end else begin
      ip_fixed <= 20'h4500 + 20'h4000 + {4'd0, 8'd64, is_icmp ? 8'd1 : 8'd17} + 20'(ip_id)
                  + 20'(DEVICE_IP[31:16]) + 20'(DEVICE_IP[15:0]);
      ip_variable <= 20'(ip_total) + 20'(dst_ip[31:16]) + 20'(dst_ip[15:0]);
      ip_sum <= ip_fixed + ip_variable;
      ip_fold <= {1'b0, ip_sum[15:0]} + {13'd0, ip_sum[19:16]};
      ip_sum_field <= ~(ip_fold[15:0] + {15'd0, ip_fold[16]});
    end

  // Generated header bytes
  // The header byte multiplexer is split over two registered stages, eight bytes each and
  // then one of eight groups, so gen_position runs two bytes ahead of position.
  logic [10:0] position;
  logic [5:0] gen_position;
  logic [2:0] gen_group_index;
  logic [7:0] gen_group [8];
  logic [7:0] gen_next;

  function automatic logic [7:0] header_byte(input logic [5:0] index);
    logic [7:0] value;
    value = 8'd0;
    if (index < 6'd6) value = dst_mac[8*(5 - index[2:0]) +: 8];
    else if (index < 6'd12) value = DEVICE_MAC[8*(11 - index[3:0]) +: 8];
    else if (is_arp)
      case (index)
        6'd12: value = 8'h08;
        6'd13: value = 8'h06;
        6'd15: value = 8'h01;
        6'd16: value = 8'h08;
        6'd18: value = 8'h06;
        6'd19: value = 8'h04;
        6'd21: value = 8'h02;
        6'd22, 6'd23, 6'd24, 6'd25, 6'd26, 6'd27: value = DEVICE_MAC[8*(27 - index[4:0]) +: 8];
        6'd28, 6'd29, 6'd30, 6'd31: value = DEVICE_IP[8*(31 - index[4:0]) +: 8];
        6'd32, 6'd33, 6'd34, 6'd35, 6'd36, 6'd37: value = dst_mac[8*(37 - index) +: 8];
        6'd38, 6'd39, 6'd40, 6'd41: value = dst_ip[8*(41 - index) +: 8];
        default: ;
      endcase
    else
      case (index)
        6'd12: value = 8'h08;
        6'd14: value = 8'h45;
        6'd16: value = ip_total[15:8];
        6'd17: value = ip_total[7:0];
        6'd18: value = ip_id[15:8];
        6'd19: value = ip_id[7:0];
        6'd20: value = 8'h40;
        6'd22: value = 8'd64;
        6'd23: value = is_icmp ? 8'd1 : 8'd17;
        6'd24: value = ip_sum_field[15:8];
        6'd25: value = ip_sum_field[7:0];
        6'd26, 6'd27, 6'd28, 6'd29: value = DEVICE_IP[8*(29 - index[4:0]) +: 8];
        6'd30, 6'd31, 6'd32, 6'd33: value = dst_ip[8*(33 - index) +: 8];
        6'd34: value = UDP_PORT[15:8];
        6'd35: value = UDP_PORT[7:0];
        6'd36: value = dst_port[15:8];
        6'd37: value = dst_port[7:0];
        6'd38: value = udp_len[15:8];
        6'd39: value = udp_len[7:0];
        6'd42: value = 8'h4B;
        6'd43: value = 8'h48;
        6'd44: value = 8'h49;
        6'd45: value = 8'h4C;
        6'd46: value = 8'hC4;
        6'd50, 6'd51, 6'd52, 6'd53: value = words[0][8*(53 - index) +: 8];
        6'd54, 6'd55, 6'd56, 6'd57: value = words[1][8*(57 - index) +: 8];
        6'd58, 6'd59, 6'd60, 6'd61: value = words[2][8*(61 - index) +: 8];
        default: ;
      endcase
    return value;
  endfunction

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      gen_position <= '0;
      gen_group_index <= '0;
      for (int g = 0; g < 8; g++) gen_group[g] <= '0;
      gen_next <= '0;
    end else begin
      for (int g = 0; g < 8; g++) gen_group[g] <= header_byte({3'(g), gen_position[2:0]});
      gen_group_index <= gen_position[5:3];
      gen_next <= gen_group[gen_group_index];
      if (state == BODY) gen_position <= gen_position + 1'b1;
      else if (state == PREAMBLE && count == 4'd6) gen_position <= 6'd1;
      else if (state == PREAMBLE && count == 4'd7) gen_position <= 6'd2;
      else gen_position <= '0;
    end

  // Message words
  logic [35:0] held;
  logic held_valid;
  logic [23:0] rest;
  logic [1:0] lane;
  logic [10:0] stream_left;
  logic in_gen, in_stream, last_word, word_bad, content_done;

  assign content_done = in_gen ? (position == gen_last && stream_left == 11'd0)
                               : (!in_stream || stream_left == 11'd1);
  assign word_bad = !held_valid || held[35:33] != 3'd0 || held[32] != last_word;

  // Byte selection, registered before the frame check sequence
  logic [7:0] sel_byte;
  logic sel_en, sel_er, sel_data, sel_fcs, sel_preamble;
  logic [1:0] sel_fcs_index;
  logic load_done, stream_error;

  assign load_done = word_index == word_total;
  assign stream_error = state == BODY && in_stream && lane == 2'd0 && word_bad;

  // One word is fetched ahead into held, and only while held is empty, so that the FIFO
  // read enable depends on flip-flops alone. Fetching stops after the last word of the message.
  logic held_last, consume, fetch_on;

  always_comb
    case (state)
      LOAD: consume = held_valid && !load_done;
      BODY: consume = in_stream && lane == 2'd0 && !word_bad;
      DRAIN: consume = held_valid;
      default: consume = 1'b0;
    endcase

  assign take = fetch_on && head_valid && !held_valid;

  // fetch_on is a cycle late, which is safe because held is still full in the cycle
  // after the last word is taken
  always_ff @(posedge clk or posedge rst)
    if (rst) fetch_on <= 1'b0;
    else fetch_on <= (state == LOAD || state == PREAMBLE || state == BODY || state == DRAIN) && !held_last;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      held <= '0;
      held_valid <= 1'b0;
      held_last <= 1'b0;
    end else if (state == IDLE || head_abort) begin
      held_valid <= 1'b0;
      held_last <= 1'b0;
    end else if (take) begin
      held <= head;
      held_valid <= 1'b1;
      held_last <= head[32];
    end else if (consume) begin
      held_valid <= 1'b0;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) last_word <= 1'b0;
    else if (state == LOAD) last_word <= below(load_stream[10:0], 11'd5);
    else if (state == BODY && in_stream) last_word <= below(stream_left, 11'd6);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sel_byte <= '0;
      sel_en <= 1'b0;
      sel_er <= 1'b0;
      sel_data <= 1'b0;
      sel_fcs <= 1'b0;
      sel_preamble <= 1'b0;
      sel_fcs_index <= '0;
    end else begin
      sel_byte <= 8'd0;
      sel_en <= state == PREAMBLE || state == BODY || state == FCS;
      sel_er <= state == BODY && (head_abort || stream_error);
      sel_data <= state == BODY && !head_abort && !stream_error;
      sel_fcs <= state == FCS;
      sel_preamble <= state == PREAMBLE;
      sel_fcs_index <= count[1:0];
      if (state == PREAMBLE) sel_byte <= (count == 4'd7) ? 8'hD5 : 8'h55;
      else if (in_gen) sel_byte <= gen_next;
      else if (in_stream) sel_byte <= (lane == 2'd0) ? held[31:24] : rest[23:16];
    end

  // Output stage
  logic [31:0] crc;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tx_byte <= '0;
      tx_ctl <= '0;
      crc <= '1;
    end else begin
      tx_byte <= sel_fcs ? ~crc[8*sel_fcs_index +: 8] : sel_byte;
      tx_ctl <= {sel_en ^ sel_er, sel_en};
      if (sel_preamble) crc <= '1;
      else if (sel_data) crc <= crc_byte(crc, sel_byte);
    end

  // Sequencer
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state <= IDLE;
      src <= SRC_READOUT;
      for (int i = 0; i < 6; i++) words[i] <= '0;
      word_index <= '0;
      count <= '0;
      position <= '0;
      lane <= '0;
      rest <= '0;
      stream_left <= '0;
      in_gen <= 1'b0;
      in_stream <= 1'b0;
      ip_id <= '0;
    end else begin
      case (state)
        IDLE: begin
          word_index <= '0;
          if (reply_valid || local_valid || ro_valid) begin
            src <= next_src;
            state <= LOAD;
          end
        end

        LOAD:
          if (head_abort) begin
            state <= IDLE;
          end else if (load_done) begin
            count <= '0;
            position <= '0;
            lane <= '0;
            stream_left <= load_stream[10:0];
            state <= PREAMBLE;
          end else if (held_valid) begin
            words[word_index] <= held[31:0];
            word_index <= word_index + 1'b1;
            if (held[32] && !(load_arp && word_index == 3'd3)) state <= IDLE;
          end

        PREAMBLE: begin
          count <= count + 1'b1;
          if (count == 4'd7) begin
            in_gen <= 1'b1;
            state <= BODY;
          end
        end

        BODY:
          if (head_abort || stream_error) begin
            in_gen <= 1'b0;
            in_stream <= 1'b0;
            count <= '0;
            if (head_abort) state <= GAP;
            else state <= DRAIN;
          end else begin
            position <= position + 1'b1;
            if (in_gen && position == gen_last) begin
              in_gen <= 1'b0;
              in_stream <= stream_left != 11'd0;
            end
            if (in_stream) begin
              lane <= lane + 1'b1;
              stream_left <= stream_left - 1'b1;
              rest <= (lane == 2'd0) ? held[23:0] : {rest[15:0], 8'd0};
              if (stream_left == 11'd1) in_stream <= 1'b0;
            end
            if (!below(position, 11'd59) && content_done) begin
              in_gen <= 1'b0;
              in_stream <= 1'b0;
              count <= '0;
              state <= FCS;
            end
          end

        FCS: begin
          count <= count + 1'b1;
          if (count == 4'd3) begin
            count <= '0;
            if (!is_arp) ip_id <= ip_id + 1'b1;
            state <= GAP;
          end
        end

        GAP: begin
          count <= count + 1'b1;
          if (count == 4'd11) state <= IDLE;
        end

        DRAIN:
          if (head_abort || (held_valid && held[32])) begin
            count <= '0;
            state <= GAP;
          end

        default: state <= IDLE;
      endcase
    end

endmodule
