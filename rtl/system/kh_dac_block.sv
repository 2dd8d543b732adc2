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

  localparam int CHANNELS = 12;
  localparam int TRIPS    = 8;
  localparam int N        = CORES * STREAMS;

  // Registers
  logic [CHANNELS-1:0][7:0]  select;
  logic [CHANNELS-1:0][25:0] gain;
  logic [CHANNELS-1:0][25:0] offset;
  logic [CHANNELS-1:0][62:0] offset_grid;
  logic [CHANNELS-1:0][13:0] last_code;
  logic [TRIPS-1:0][4:0]     trip_enable;
  logic [TRIPS-1:0][7:0]     trip_select;
  logic [TRIPS-1:0][25:0]    trip_upper;
  logic [TRIPS-1:0][25:0]    trip_lower;

  wire [15:0] offset_addr = bus_addr[15:0];
  wire        write       = bus_req && bus_we && !rst_ctl;
  wire        is_channel  = offset_addr[15:9] == 7'd0 && 32'(offset_addr[8:5]) < CHANNELS;
  wire        is_trip     = offset_addr[15:7] == 9'h008;
  wire [3:0]  channel     = offset_addr[8:5];
  wire [2:0]  trip_number = offset_addr[6:4];

  // The offset is also kept on the code grid, so the pipeline needs no shifter for it
  logic [62:0] write_grid;

  kh_dac_grid grid (.offset(bus_wdata[25:0]), .grid(write_grid));

  always_ff @(posedge clk or posedge rst_cfg)
    if (rst_cfg) begin
      select      <= '0;
      gain        <= '0;
      offset      <= '0;
      offset_grid <= '0;
      safe_code   <= '0;
      trip_enable <= '0;
      trip_select <= '0;
      trip_upper  <= '0;
      trip_lower  <= '0;
    end else if (write) begin
      if (is_channel)
        case (offset_addr[4:0])
          5'h00: select[channel]    <= bus_wdata[7:0];
          5'h04: gain[channel]      <= bus_wdata[25:0];
          5'h08: begin
            offset[channel]      <= bus_wdata[25:0];
            offset_grid[channel] <= write_grid;
          end
          5'h0C: safe_code[channel] <= bus_wdata[13:0];
          default: ;
        endcase
      if (is_trip)
        case (offset_addr[3:0])
          4'h0: trip_enable[trip_number] <= bus_wdata[4:0];
          4'h4: trip_select[trip_number] <= bus_wdata[7:0];
          4'h8: trip_upper[trip_number]  <= bus_wdata[25:0];
          4'hC: trip_lower[trip_number]  <= bus_wdata[25:0];
          default: ;
        endcase
    end

  always_ff @(posedge clk or posedge rst_ctl)
    if (rst_ctl) begin
      bus_ack   <= 1'b0;
      bus_rdata <= '0;
    end else begin
      bus_ack   <= bus_req;
      bus_rdata <= '0;
      if (bus_req && !bus_we && is_channel)
        case (offset_addr[4:0])
          5'h00: bus_rdata <= 32'(select[channel]);
          5'h04: bus_rdata <= 32'(gain[channel]);
          5'h08: bus_rdata <= 32'(offset[channel]);
          5'h0C: bus_rdata <= 32'(safe_code[channel]);
          5'h10: bus_rdata <= 32'(last_code[channel]);
          default: ;
        endcase
      if (bus_req && !bus_we && is_trip)
        case (offset_addr[3:0])
          4'h0: bus_rdata <= 32'(trip_enable[trip_number]);
          4'h4: bus_rdata <= 32'(trip_select[trip_number]);
          4'h8: bus_rdata <= 32'(trip_upper[trip_number]);
          4'hC: bus_rdata <= 32'(trip_lower[trip_number]);
          default: ;
        endcase
    end

  assign bus_err = 1'b0;

  // Result taps
  logic [N-1:0]        tap_valid;
  logic [N-1:0][5:0]   tap_index;
  logic [N-1:0][25:0]  tap_operand;
  logic [CORES-1:0]    tap_out_done, tap_out_fault, tap_step_done, tap_step_fault;

  kh_result_tap #(.CORES(CORES), .STREAMS(STREAMS)) tap (
      .clk(clk), .rst(rst_ctl),
      .res_valid(res_valid), .res_index(res_index), .res_value(res_value),
      .out_done(out_done), .out_fault(out_fault), .step_done(step_done), .step_fault(step_fault),
      .tap_valid(tap_valid), .tap_index(tap_index), .tap_operand(tap_operand),
      .tap_out_done(tap_out_done), .tap_out_fault(tap_out_fault),
      .tap_step_done(tap_step_done), .tap_step_fault(tap_step_fault)
  );

  // Channels
  logic [CHANNELS-1:0]       write_event, write_safe, captured, done_now;
  logic [CHANNELS-1:0][25:0] operand;

  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_channel
    kh_dac_channel #(.CORES(CORES), .STREAMS(STREAMS)) channel_unit (
        .clk(clk), .rst(rst_ctl),
        .select(select[ch]), .safe_code(safe_code[ch]), .safe_state(safe_state),
        .tap_valid(tap_valid), .tap_index(tap_index), .tap_operand(tap_operand),
        .tap_out_done(tap_out_done), .tap_out_fault(tap_out_fault),
        .tap_step_done(tap_step_done), .tap_step_fault(tap_step_fault),
        .operand(operand[ch]), .captured(captured[ch]), .done_now(done_now[ch]),
        .write_event(write_event[ch]), .write_safe(write_safe[ch])
    );
  end

  // Buses
  for (genvar b = 0; b < 4; b++) begin : g_bus
    kh_dac_bus bus_unit (
        .clk(clk), .rst(rst_ctl), .safe_state(safe_state),
        .operand(operand[3 * b +: 3]), .captured(captured[3 * b +: 3]), .done_now(done_now[3 * b +: 3]),
        .write_event(write_event[3 * b +: 3]), .write_safe(write_safe[3 * b +: 3]),
        .gain(gain[3 * b +: 3]), .offset(offset[3 * b +: 3]), .offset_grid(offset_grid[3 * b +: 3]),
        .safe_code(safe_code[3 * b +: 3]),
        .data(dac_data[b]), .write(dac_write[b]), .last_code(last_code[3 * b +: 3])
    );
  end

  // Trips
  for (genvar t = 0; t < TRIPS; t++) begin : g_trip
    kh_trip #(.CORES(CORES), .STREAMS(STREAMS)) trip_unit (
        .clk(clk), .rst(rst_ctl),
        .enable(trip_enable[t]), .select(trip_select[t]),
        .upper(trip_upper[t]), .lower(trip_lower[t]),
        .safe_state(safe_state), .core_fault(core_fault),
        .tap_valid(tap_valid), .tap_index(tap_index), .tap_operand(tap_operand),
        .trip(trip[t])
    );
  end

endmodule
