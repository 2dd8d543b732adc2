// DAC channels, DAC buses and trips with their register block
module kh_dac_block #(
    parameter int CORES   = 3,
    parameter int STREAMS = 5
) (
    input  logic        clk,
    input  logic        rst_ctl,
    input  logic        rst_cfg,

    input  logic        bus_req,
    input  logic        bus_we,
    input  logic [23:0] bus_addr,
    input  logic [31:0] bus_wdata,
    output logic        bus_ack,
    output logic [31:0] bus_rdata,
    output logic        bus_err,

    input  logic [CORES-1:0][STREAMS-1:0]       res_valid,
    input  logic [CORES-1:0][STREAMS-1:0][5:0]  res_index,
    input  logic [CORES-1:0][STREAMS-1:0][43:0] res_value,
    input  logic [CORES-1:0]                    res_load,
    input  logic [CORES-1:0]                    out_done,
    input  logic [CORES-1:0]                    out_fault,
    input  logic [CORES-1:0]                    step_done,
    input  logic [CORES-1:0]                    step_fault,
    input  logic [CORES-1:0]                    core_fault,
    input  logic                                safe_state,

    output logic [3:0][13:0]                    dac_data,
    output logic [3:0][2:0]                     dac_write,
    output logic [11:0][13:0]                   safe_code,
    output logic [7:0]                          trip
);

  // Register bus request stage. The address decode and the write strobes of
  // the settings reach across the block, so they start from registers.
  // The settings and the code and trip arithmetic each take their own copy
  // of the write data, which keeps each copy's fan-out within its part.
  logic        req_q, we_q;
  logic [23:0] addr_q;
  (* keep *) logic [31:0] wdata_q;
  (* keep *) logic [25:0] wdata_arith;

  always_ff @(posedge clk or posedge rst_ctl)
    if (rst_ctl) req_q <= 1'b0;
    else req_q <= bus_req;

  localparam int CHANNELS = 12;
  localparam int TRIPS    = 8;
  localparam int N        = CORES * STREAMS;

  // The address decode is registered with the address, because the read-back
  // behind it crosses the block
  logic is_channel, is_trip, word;

  always_ff @(posedge clk) begin
    we_q        <= bus_we;
    addr_q      <= bus_addr;
    wdata_q     <= bus_wdata;
    wdata_arith <= bus_wdata[25:0];
    is_channel  <= bus_addr[15:9] == 7'd0 && 32'(bus_addr[8:5]) < CHANNELS;
    is_trip     <= bus_addr[15:7] == 9'h008;
    word        <= bus_addr[1:0] == 2'd0;
  end

  // Registers
  logic [CHANNELS-1:0][7:0]  select;
  logic [CHANNELS-1:0][13:0] last_code;
  logic [TRIPS-1:0][4:0]     trip_enable;
  logic [TRIPS-1:0][7:0]     trip_select;

  wire [15:0] offset_addr = addr_q[15:0];
  wire        write       = req_q && we_q && !rst_ctl;
  wire [3:0]  channel     = offset_addr[8:5];
  wire [2:0]  trip_number = offset_addr[6:4];

  // The offset is also kept on the code grid, so the channels need no shifter for
  // it. The grid is placed from the bus port and registered beside the operand.
  logic [62:0] write_grid, write_grid_next;

  kh_dac_grid write_place (.offset(bus_wdata[25:0]), .grid(write_grid_next));

  always_ff @(posedge clk) write_grid <= write_grid_next;

  always_ff @(posedge clk or posedge rst_cfg)
    if (rst_cfg) begin
      select      <= '0;
      safe_code   <= '0;
      trip_enable <= '0;
      trip_select <= '0;
    end else if (write) begin
      if (is_channel)
        case (offset_addr[4:0])
          5'h00: select[channel]    <= wdata_q[7:0];
          5'h0C: safe_code[channel] <= wdata_q[13:0];
          default: ;
        endcase
      if (is_trip)
        case (offset_addr[3:0])
          4'h0: trip_enable[trip_number] <= wdata_q[4:0];
          4'h4: trip_select[trip_number] <= wdata_q[7:0];
          default: ;
        endcase
    end

  // Read-back copies of the settings and the trip limits in one block RAM, beside
  // the registers that the datapath uses, at address {offset[10], offset[8:2]}.
  // A limit read thus never takes the trip compare's read port. The RAM registers
  // the bus address before the request stage does, so its output belongs to
  // addr_q. Each copy keeps only its register's bits, so the read needs no field
  // select. A bus request is acknowledged before the next one starts, so a read
  // never meets a write and the RAM needs no collision logic. A register not
  // written since the configuration reset must read as zero, so each has a
  // written flag.
  wire [1:0] field     = offset_addr[3:2];
  wire       channel_w = write && is_channel && offset_addr[4] == 1'b0 && word;
  wire       trip_w    = write && is_trip && word;

  (* ram_style = "block", no_rw_check *) logic [25:0] copy [256];
  logic [25:0] copy_data, copy_read;

  always_comb begin
    copy_data = wdata_q[25:0];
    if (is_trip ? !field[1] : field == 2'd0) copy_data[25:8] = '0;
    else if (!is_trip && field == 2'd3) copy_data[25:14] = '0;
    if (is_trip && field == 2'd0) copy_data[7:5] = '0;
  end

  always_ff @(posedge clk) begin
    if (channel_w || trip_w) copy[{offset_addr[10], offset_addr[8:2]}] <= copy_data;
    copy_read <= copy[{bus_addr[10], bus_addr[8:2]}];
  end

  logic [CHANNELS-1:0][3:0] channel_written;
  logic [TRIPS-1:0][3:0]    trip_written;

  always_ff @(posedge clk or posedge rst_cfg)
    if (rst_cfg) begin
      channel_written <= '0;
      trip_written    <= '0;
    end else begin
      if (channel_w) channel_written[channel][field] <= 1'b1;
      if (trip_w) trip_written[trip_number][field] <= 1'b1;
    end

  // Read-back. The written flags and the channel's last code are selected from
  // the bus port, like the copies, so the read-back starts from registers.
  logic        channel_set, trip_set;
  logic [13:0] code_read;

  always_ff @(posedge clk) begin
    channel_set <= 32'(bus_addr[8:5]) < CHANNELS && channel_written[bus_addr[8:5]][bus_addr[3:2]];
    trip_set    <= trip_written[bus_addr[6:4]][bus_addr[3:2]];
    code_read   <= 32'(bus_addr[8:5]) < CHANNELS ? last_code[bus_addr[8:5]] : '0;
  end

  always_ff @(posedge clk or posedge rst_ctl)
    if (rst_ctl) begin
      bus_ack   <= 1'b0;
      bus_rdata <= '0;
    end else begin
      bus_ack   <= req_q;
      bus_rdata <= '0;
      if (req_q && !we_q && is_channel && word) begin
        if (offset_addr[4] == 1'b0 && channel_set) bus_rdata <= 32'(copy_read);
        if (offset_addr[4:2] == 3'd4) bus_rdata <= 32'(code_read);
      end
      if (req_q && !we_q && is_trip && word && trip_set)
        bus_rdata <= 32'(copy_read);
    end

  assign bus_err = 1'b0;

  // Settings writes that change a channel's code, decoded from the bus port so
  // that the channels' write grants start from a register. A configuration reset
  // is taken as one too, since it clears the settings under a running pipeline.
  logic [CHANNELS-1:0] settings_change;
  logic                settings_reset;

  always_ff @(posedge clk or posedge rst_ctl)
    if (rst_ctl) settings_change <= '0;
    else
      for (int ch = 0; ch < CHANNELS; ch++)
        settings_change[ch] <= bus_req && bus_we && bus_addr[15:9] == 7'd0 && bus_addr[8:5] == 4'(ch)
                            && bus_addr[4:0] inside {5'h00, 5'h04, 5'h08};

  always_ff @(posedge clk) settings_reset <= rst_cfg;

  // Result taps
  logic [N-1:0][25:0]  tap_operand;
  logic [CORES-1:0]    tap_out_done, tap_out_faulted, tap_step_done, tap_step_faulted;

  kh_result_tap #(.CORES(CORES), .STREAMS(STREAMS)) tap (
      .clk(clk), .rst(rst_ctl),
      .res_value(res_value),
      .out_done(out_done), .out_fault(out_fault), .step_done(step_done), .step_fault(step_fault),
      .tap_operand(tap_operand),
      .tap_out_done(tap_out_done), .tap_out_faulted(tap_out_faulted),
      .tap_step_done(tap_step_done), .tap_step_faulted(tap_step_faulted)
  );

  // Channels
  logic [CHANNELS-1:0]       request, request_safe, late_request, grant, grant_late;
  logic [CHANNELS-1:0][13:0] code;

  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_channel
    kh_dac_channel #(.CORES(CORES), .STREAMS(STREAMS)) channel_unit (
        .clk(clk), .rst(rst_ctl), .rst_cfg(rst_cfg),
        .select(select[ch]), .safe_code(safe_code[ch]), .safe_state(safe_state),
        .settings_change(settings_change[ch]), .settings_reset(settings_reset),
        .gain_write(channel_w && field == 2'd1 && channel == 4'(ch)),
        .offset_write(channel_w && field == 2'd2 && channel == 4'(ch)),
        .write_operand(wdata_arith), .write_grid(write_grid),
        .res_valid(res_valid), .res_index(res_index), .tap_operand(tap_operand), .res_load(res_load),
        .tap_out_done(tap_out_done), .tap_out_faulted(tap_out_faulted),
        .tap_step_done(tap_step_done), .tap_step_faulted(tap_step_faulted),
        .grant(grant[ch]), .grant_late(grant_late[ch]),
        .request(request[ch]), .request_safe(request_safe[ch]), .late_request(late_request[ch]),
        .code(code[ch])
    );
  end

  // Buses
  for (genvar b = 0; b < 4; b++) begin : g_bus
    kh_dac_bus bus_unit (
        .clk(clk), .rst(rst_ctl), .safe_state(safe_state),
        .request(request[3 * b +: 3]), .request_safe(request_safe[3 * b +: 3]), .late_request(late_request[3 * b +: 3]),
        .code(code[3 * b +: 3]), .safe_code(safe_code[3 * b +: 3]),
        .grant(grant[3 * b +: 3]), .grant_late(grant_late[3 * b +: 3]),
        .data(dac_data[b]), .write(dac_write[b]), .last_code(last_code[3 * b +: 3])
    );
  end

  // Trips
  logic [7:0][1:0] limit_set;

  for (genvar t = 0; t < TRIPS; t++) begin : g_limit_set
    assign limit_set[t] = trip_written[t][3:2];
  end

  kh_trip #(.CORES(CORES), .STREAMS(STREAMS)) trips (
      .clk(clk), .rst(rst_ctl),
      .enable(trip_enable), .select(trip_select),
      .safe_state(safe_state), .core_fault(core_fault),
      .write_upper(trip_w && field == 2'd2), .write_lower(trip_w && field == 2'd3),
      .write_trip(trip_number), .write_data(wdata_arith),
      .limit_set(limit_set),
      .res_valid(res_valid), .res_index(res_index), .tap_operand(tap_operand),
      .trip(trip)
  );

endmodule
