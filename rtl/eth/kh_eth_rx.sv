// Receive MAC and frame parser in the eth_rx domain.
// Each byte is parsed as it arrives, and the words that a frame will need are
// written at once into the command FIFO (UDP requests) or the local reply FIFO
// (ARP and ICMP echo). The words are committed when the frame ends with a good
// frame check sequence and every header check has passed, and discarded otherwise.

module kh_eth_rx #(
  parameter logic [47:0] DEVICE_MAC = 48'h02_4B_48_49_4C_00,
  parameter logic [31:0] DEVICE_IP = 32'hC0_A8_01_80,
  parameter logic [15:0] UDP_PORT = 16'd19272
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  rx_byte,
  input  logic [1:0]  rx_ctl,

  output logic        cmd_write,
  output logic [32:0] cmd_data,
  output logic        cmd_commit,
  output logic        cmd_discard,
  input  logic        cmd_full,
  input  logic        cmd_abort,

  output logic        local_write,
  output logic [32:0] local_data,
  output logic        local_commit,
  output logic        local_discard,
  input  logic        local_full,
  input  logic        local_abort
);

  localparam logic [7:0] KIND_ARP = 8'd1;
  localparam logic [7:0] KIND_ICMP = 8'd2;
  localparam int MAX_PAYLOAD = 20 + 4 * 256;

  // Compare with a constant, written out bit by bit, because yosys gives every
  // relational operator a carry chain even against a constant
  function automatic logic below(input logic [15:0] value, input logic [15:0] limit);
    logic result;
    result = 1'b0;
    for (int i = 0; i < 16; i++) result = (!value[i] && limit[i]) || (value[i] == limit[i] && result);
    return result;
  endfunction

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c;
    c = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++) c = (c >> 1) ^ (c[0] ? 32'hEDB8_8320 : 32'd0);
    return c;
  endfunction

  // Input register
  logic [7:0] byte_in;
  logic dv, er;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      byte_in <= '0;
      dv <= 1'b0;
      er <= 1'b0;
    end else begin
      byte_in <= rx_byte;
      dv <= rx_ctl[0];
      er <= rx_ctl[0] ^ rx_ctl[1];
    end

  // Preamble and frame boundaries
  logic in_frame, skip, frame_end;
  logic [10:0] byte_index;
  logic [5:0] header_index;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      in_frame <= 1'b0;
      skip <= 1'b0;
    end else if (!dv) begin
      in_frame <= 1'b0;
      skip <= 1'b0;
    end else if (!in_frame && !skip) begin
      if (byte_in == 8'hD5) in_frame <= 1'b1;
      else if (byte_in != 8'h55) skip <= 1'b1;
    end

  assign frame_end = in_frame && !dv;

  always_ff @(posedge clk or posedge rst)
    if (rst) byte_index <= '0;
    else if (!in_frame) byte_index <= '0;
    else if (dv && byte_index != 11'h7FF) byte_index <= byte_index + 1'b1;

  // header_index follows byte_index through the headers and stops at 63, so header
  // decodes need six bits only
  always_ff @(posedge clk or posedge rst)
    if (rst) header_index <= '0;
    else if (!in_frame) header_index <= '0;
    else if (dv && header_index != 6'd63) header_index <= header_index + 1'b1;

  // Frame check sequence and errors
  logic [31:0] crc;
  logic rx_error;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      crc <= '1;
      rx_error <= 1'b0;
    end else if (!in_frame) begin
      crc <= '1;
      rx_error <= 1'b0;
    end else if (dv) begin
      crc <= crc_byte(crc, byte_in);
      if (er) rx_error <= 1'b1;
    end

  // Header fields
  logic [23:0] shift;
  logic dst_me, dst_bcast;
  logic [47:0] src_mac, arp_sha;
  logic [15:0] ethertype, total_len, fragment, src_port, udp_len, udp_sum_field;
  logic [7:0] ver_ihl, protocol, icmp_type, icmp_code;
  logic [31:0] src_ip, arp_spa;
  logic dst_ip_me, arp_fixed_ok, arp_tpa_me, port_match;
  logic [19:0] ip_sum;
  logic [26:0] l4_sum;
  logic [10:0] l4_end;
  logic take;

  assign take = in_frame && dv;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      shift <= '0;
      dst_me <= 1'b0;
      dst_bcast <= 1'b0;
      src_mac <= '0;
      arp_sha <= '0;
      ethertype <= '0;
      total_len <= '0;
      fragment <= '0;
      src_port <= '0;
      port_match <= 1'b0;
      udp_len <= '0;
      udp_sum_field <= '0;
      ver_ihl <= '0;
      protocol <= '0;
      icmp_type <= '0;
      icmp_code <= '0;
      src_ip <= '0;
      arp_spa <= '0;
      dst_ip_me <= 1'b0;
      arp_fixed_ok <= 1'b0;
      arp_tpa_me <= 1'b0;
      ip_sum <= '0;
      l4_sum <= '0;
    end else if (!in_frame) begin
      dst_me <= 1'b1;
      dst_bcast <= 1'b1;
      dst_ip_me <= 1'b1;
      arp_fixed_ok <= 1'b1;
      ip_sum <= '0;
      l4_sum <= '0;
      protocol <= '0;
    end else if (dv) begin
      shift <= {shift[15:0], byte_in};

      if (below(16'(header_index), 16'd6)) begin
        if (byte_in != DEVICE_MAC[8*(5-header_index[2:0]) +: 8]) dst_me <= 1'b0;
        if (byte_in != 8'hFF) dst_bcast <= 1'b0;
      end

      if (!below(16'(header_index), 16'd14) && below(16'(header_index), 16'd34))
        ip_sum <= ip_sum + (byte_index[0] ? {12'd0, byte_in} : {4'd0, byte_in, 8'd0});
      if (!below(16'(byte_index), 16'd34) && (below(16'(byte_index), 16'd42) || byte_index < l4_end))
        l4_sum <= l4_sum + (byte_index[0] ? {19'd0, byte_in} : {11'd0, byte_in, 8'd0});

      case (header_index)
        6'd9:  src_mac[47:16] <= {shift, byte_in};
        6'd11: src_mac[15:0] <= {shift[7:0], byte_in};
        6'd13: ethertype <= {shift[7:0], byte_in};
        6'd14: ver_ihl <= byte_in;
        6'd17: total_len <= {shift[7:0], byte_in};
        6'd21: fragment <= {shift[7:0], byte_in};
        6'd23: protocol <= byte_in;
        6'd25: arp_sha[47:16] <= {shift, byte_in};
        6'd27: arp_sha[15:0] <= {shift[7:0], byte_in};
        6'd29: src_ip <= {shift, byte_in};
        6'd31: arp_spa <= {shift, byte_in};
        6'd33: dst_ip_me <= {shift, byte_in} == DEVICE_IP;
        6'd34: icmp_type <= byte_in;
        6'd35: begin
          src_port <= {shift[7:0], byte_in};
          icmp_code <= byte_in;
        end
        6'd37: port_match <= {shift[7:0], byte_in} == UDP_PORT;
        6'd39: udp_len <= {shift[7:0], byte_in};
        6'd41: begin
          udp_sum_field <= {shift[7:0], byte_in};
          arp_tpa_me <= {shift, byte_in} == DEVICE_IP;
        end
        default: ;
      endcase

      // ARP header for Ethernet and IPv4, request
      if (header_index == 6'd21 && {shift[7:0], byte_in} != 16'h0001) arp_fixed_ok <= 1'b0;
      if (header_index == 6'd19 && {shift[23:0], byte_in} != 32'h0800_0604) arp_fixed_ok <= 1'b0;
      if (header_index == 6'd15 && {shift[7:0], byte_in} != 16'h0001) arp_fixed_ok <= 1'b0;
    end

  // Frame classes
  // Lengths and class flags are registered one or two cycles after their last header
  // byte, and each is first used at least that many bytes later.
  logic is_ip, is_udp, is_icmp, is_arp, udp_len_ok, icmp_len_ok;
  logic [15:0] payload_len, ip_payload_len;
  logic [10:0] payload_end, payload_last, ip_end, ip_last, ip_frame_min;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      is_ip <= 1'b0;
      is_udp <= 1'b0;
      is_icmp <= 1'b0;
      is_arp <= 1'b0;
      udp_len_ok <= 1'b0;
      icmp_len_ok <= 1'b0;
      ip_payload_len <= '0;
      payload_len <= '0;
      payload_end <= '0;
      payload_last <= '0;
      ip_end <= '0;
      ip_last <= '0;
      ip_frame_min <= '0;
      l4_end <= '0;
    end else begin
      is_ip <= dst_me && ethertype == 16'h0800 && ver_ihl == 8'h45 && (fragment & 16'h3FFF) == 16'd0;
      is_udp <= protocol == 8'd17;
      is_icmp <= protocol == 8'd1;
      is_arp <= (dst_me || dst_bcast) && ethertype == 16'h0806;
      payload_len <= udp_len - 16'd8;
      ip_payload_len <= total_len - 16'd20;
      udp_len_ok <= !below(payload_len, 16'd20) && below(payload_len, 16'(MAX_PAYLOAD + 1))
                    && payload_len[1:0] == 2'd0 && udp_len <= ip_payload_len;
      icmp_len_ok <= !below(ip_payload_len, 16'd8) && below(ip_payload_len, 16'd1481);
      payload_end <= 11'd34 + udp_len[10:0];
      payload_last <= 11'd33 + udp_len[10:0];
      ip_end <= 11'd14 + total_len[10:0];
      ip_last <= 11'd13 + total_len[10:0];
      ip_frame_min <= 11'd18 + total_len[10:0];
      l4_end <= (protocol == 8'd17) ? 11'd34 + udp_len[10:0] : 11'd14 + total_len[10:0];
    end

  // Position flags, worked out one byte ahead from a second counter that runs one ahead
  logic [10:0] byte_index_next;
  logic ip_body_last, payload_body_last;
  logic [5:0] header_index_next;

  assign header_index_next = header_index + 1'b1;

  always_ff @(posedge clk or posedge rst)
    if (rst) byte_index_next <= 11'd1;
    else if (!in_frame) byte_index_next <= 11'd1;
    else if (dv && byte_index != 11'h7FF) byte_index_next <= byte_index_next + 1'b1;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ip_body_last <= 1'b0;
      payload_body_last <= 1'b0;
    end else if (!in_frame) begin
      ip_body_last <= 1'b0;
      payload_body_last <= 1'b0;
    end else if (dv) begin
      ip_body_last <= byte_index_next == ip_last;
      payload_body_last <= byte_index_next == payload_last;
    end

  // Command words
  // As for the local reply words below, each write is chosen one byte ahead. The
  // address words are written before the UDP length is checked, and a frame that
  // fails the check is discarded at its end.
  typedef enum logic [2:0] {CMD_NONE, CMD_MAC_HIGH, CMD_MAC_LOW, CMD_IP, CMD_WORD} cmd_put_t;
  cmd_put_t cmd_put;
  logic udp_take;

  assign udp_take = in_frame && is_ip && is_udp && port_match;

  always_ff @(posedge clk or posedge rst)
    if (rst) cmd_put <= CMD_NONE;
    else if (!in_frame) cmd_put <= CMD_NONE;
    else if (dv) begin
      cmd_put <= CMD_NONE;
      if (udp_take)
        case (header_index_next)
          6'd42: cmd_put <= CMD_MAC_HIGH;
          6'd43: cmd_put <= CMD_MAC_LOW;
          6'd44: cmd_put <= CMD_IP;
          default:
            if (udp_len_ok && !below(16'(byte_index_next), 16'd45) && byte_index_next < payload_end
                && byte_index_next[1:0] == 2'd1)
              cmd_put <= CMD_WORD;
        endcase
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      cmd_write <= 1'b0;
      cmd_data <= '0;
    end else begin
      cmd_write <= cmd_put != CMD_NONE;
      case (cmd_put)
        CMD_MAC_HIGH: cmd_data <= {1'b0, src_mac[47:16]};
        CMD_MAC_LOW: cmd_data <= {1'b0, src_mac[15:0], src_port};
        CMD_IP: cmd_data <= {1'b0, src_ip};
        CMD_WORD: cmd_data <= {payload_body_last, shift, byte_in};
        default: ;
      endcase
    end

  // Local reply words
  logic icmp_take, arp_take;
  logic [1:0] icmp_lane;
  logic [8:0] icmp_sum_high;
  logic [7:0] icmp_sum_high_inc, icmp_sum_low;
  logic [15:0] icmp_sum_reply;
  logic [31:0] icmp_word;

  assign icmp_take = in_frame && is_ip && is_icmp && icmp_len_ok;
  assign arp_take = in_frame && is_arp;
  assign icmp_lane = byte_index[1:0] - 2'd2;

  // The type goes from 8 to 0, so the checksum field grows by 0x0800 in ones' complement.
  // The high byte is added as it arrives, its end-around carry goes into the low byte,
  // and the first word of the message is written one byte late with the new checksum.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      icmp_sum_high <= '0;
      icmp_sum_high_inc <= '0;
      icmp_sum_reply <= '0;
    end else if (take && header_index == 6'd36) begin
      icmp_sum_high <= {1'b0, byte_in} + 9'h008;
      icmp_sum_high_inc <= byte_in + 8'h09;
    end else if (take && header_index == 6'd37) begin
      icmp_sum_reply <= {(icmp_sum_high[8] && byte_in == 8'hFF) ? icmp_sum_high_inc : icmp_sum_high[7:0],
                         icmp_sum_low};
    end

  assign icmp_sum_low = byte_in + {7'd0, icmp_sum_high[8]};

  assign icmp_word = (icmp_lane == 2'd0) ? {byte_in, 24'd0}
                   : (icmp_lane == 2'd1) ? {shift[7:0], byte_in, 16'd0}
                   : (icmp_lane == 2'd2) ? {shift[15:0], byte_in, 8'd0}
                   : {shift, byte_in};

  // What to write with the next byte is chosen one byte ahead, so the write itself is a
  // multiplexer on a registered code. A write chosen for the cycle that ends a frame is
  // harmless, because such a frame fails its length checks and is discarded.
  typedef enum logic [3:0] {
    PUT_NONE, PUT_ICMP_LENGTH, PUT_ICMP_MAC_HIGH, PUT_ICMP_MAC_LOW, PUT_ICMP_IP, PUT_ICMP_HEAD,
    PUT_ICMP_WORD, PUT_ARP_KIND, PUT_ARP_MAC_HIGH, PUT_ARP_MAC_LOW, PUT_ARP_IP
  } put_t;
  put_t local_put;

  always_ff @(posedge clk or posedge rst)
    if (rst) local_put <= PUT_NONE;
    else if (!in_frame) local_put <= PUT_NONE;
    else if (dv) begin
      local_put <= PUT_NONE;
      if (icmp_take)
        case (header_index_next)
          6'd30: local_put <= PUT_ICMP_LENGTH;
          6'd31: local_put <= PUT_ICMP_MAC_HIGH;
          6'd32: local_put <= PUT_ICMP_MAC_LOW;
          6'd33: local_put <= PUT_ICMP_IP;
          6'd38: local_put <= PUT_ICMP_HEAD;
          default:
            if (!below(16'(byte_index_next), 16'd41) && byte_index_next < ip_end
                && (byte_index_next[1:0] == 2'd1 || byte_index_next == ip_last))
              local_put <= PUT_ICMP_WORD;
        endcase
      else if (arp_take)
        case (header_index_next)
          6'd42: local_put <= PUT_ARP_KIND;
          6'd43: local_put <= PUT_ARP_MAC_HIGH;
          6'd44: local_put <= PUT_ARP_MAC_LOW;
          6'd45: local_put <= PUT_ARP_IP;
          default: ;
        endcase
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      local_write <= 1'b0;
      local_data <= '0;
    end else begin
      local_write <= local_put != PUT_NONE;
      case (local_put)
        PUT_ICMP_LENGTH: local_data <= {1'b0, ip_payload_len, KIND_ICMP, 8'd0};
        PUT_ICMP_MAC_HIGH: local_data <= {1'b0, src_mac[47:16]};
        PUT_ICMP_MAC_LOW: local_data <= {1'b0, src_mac[15:0], 16'd0};
        PUT_ICMP_IP: local_data <= {1'b0, src_ip};
        PUT_ICMP_HEAD: local_data <= {1'b0, 8'd0, icmp_code, icmp_sum_reply};
        PUT_ICMP_WORD: local_data <= {ip_body_last, icmp_word};
        PUT_ARP_KIND: local_data <= {1'b0, 16'd0, KIND_ARP, 8'd0};
        PUT_ARP_MAC_HIGH: local_data <= {1'b0, arp_sha[47:16]};
        PUT_ARP_MAC_LOW: local_data <= {1'b0, arp_sha[15:0], 16'd0};
        PUT_ARP_IP: local_data <= {1'b1, arp_spa};
        default: ;
      endcase
    end

  // Lost words
  // A write into a full or held FIFO is lost, so the frame is dropped at its end.
  logic cmd_lost, local_lost;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      cmd_lost <= 1'b0;
      local_lost <= 1'b0;
    end else if (!in_frame) begin
      cmd_lost <= 1'b0;
      local_lost <= 1'b0;
    end else begin
      if (cmd_abort || (cmd_write && cmd_full)) cmd_lost <= 1'b1;
      if (local_abort || (local_write && local_full)) local_lost <= 1'b1;
    end

  // Checksums
  // The sums settle with the last byte they cover, at least four bytes before the end
  // of the frame, so each check is pipelined over three cycles. The sums are 27 bits
  // wide, because l4_sum takes at most 1,007 high and 1,006 low bytes before
  // byte_index stops at 2,047, which stays below 2^26.
  logic [18:0] udp_pseudo;
  logic [26:0] udp_total;
  logic [16:0] udp_fold, icmp_fold, ip_fold;
  logic ip_sum_ok, udp_sum_ok, icmp_sum_ok;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      udp_pseudo <= '0;
      udp_total <= '0;
      udp_fold <= '0;
      icmp_fold <= '0;
      ip_fold <= '0;
      ip_sum_ok <= 1'b0;
      udp_sum_ok <= 1'b0;
      icmp_sum_ok <= 1'b0;
    end else begin
      udp_pseudo <= {3'd0, src_ip[31:16]} + {3'd0, src_ip[15:0]} + {3'd0, DEVICE_IP[31:16]}
                    + {3'd0, DEVICE_IP[15:0]} + 19'd17 + {3'd0, udp_len};
      udp_total <= l4_sum + 27'(udp_pseudo);
      udp_fold <= {1'b0, udp_total[15:0]} + 17'(udp_total[26:16]);
      icmp_fold <= {1'b0, l4_sum[15:0]} + 17'(l4_sum[26:16]);
      ip_fold <= {1'b0, ip_sum[15:0]} + {13'd0, ip_sum[19:16]};
      ip_sum_ok <= ip_fold[15:0] + {15'd0, ip_fold[16]} == 16'hFFFF;
      udp_sum_ok <= udp_sum_field == 16'd0 || udp_fold[15:0] + {15'd0, udp_fold[16]} == 16'hFFFF;
      icmp_sum_ok <= icmp_fold[15:0] + {15'd0, icmp_fold[16]} == 16'hFFFF;
    end

  // Frame end
  // The verdict is split over two cycles. The next frame cannot write before its byte 30,
  // so the late commit never meets a write of the next frame.
  logic end_seen, crc_good, length_good, cmd_fields_good, local_fields_good, ip_good;

  assign ip_good = is_ip && dst_ip_me && ip_sum_ok && byte_index >= ip_frame_min && below(total_len, 16'd1501);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      end_seen <= 1'b0;
      crc_good <= 1'b0;
      length_good <= 1'b0;
      cmd_fields_good <= 1'b0;
      local_fields_good <= 1'b0;
    end else begin
      end_seen <= frame_end;
      crc_good <= crc == 32'hDEBB_20E3 && !rx_error;
      length_good <= !below(16'(byte_index), 16'd64) && below(16'(byte_index), 16'd1519);
      cmd_fields_good <= ip_good && is_udp && port_match && udp_len_ok && udp_sum_ok && !cmd_lost;
      local_fields_good <= !local_lost
                           && ((ip_good && is_icmp && icmp_len_ok && icmp_type == 8'd8 && icmp_code == 8'd0
                                && icmp_sum_ok)
                               || (is_arp && arp_fixed_ok && arp_tpa_me));
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      cmd_commit <= 1'b0;
      cmd_discard <= 1'b0;
      local_commit <= 1'b0;
      local_discard <= 1'b0;
    end else begin
      cmd_commit <= end_seen && crc_good && length_good && cmd_fields_good;
      cmd_discard <= end_seen && !(crc_good && length_good && cmd_fields_good);
      local_commit <= end_seen && crc_good && length_good && local_fields_good;
      local_discard <= end_seen && !(crc_good && length_good && local_fields_good);
    end

endmodule
