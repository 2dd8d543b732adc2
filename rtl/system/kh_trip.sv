// The trip lines: safe state, core faults and a window comparator per trip. The
// comparators share one selection. Every stream is kept for 16 cycles in block
// RAM, each trip notes the stream and RAM slot of its signal's last value, and
// one engine picks a trip per cycle, fetches and keeps its value three cycles
// later and compares it with the trip's limits in the cycle after. A limit
// write and a control reset queue the trip's kept value again.
module kh_trip #(
    parameter int CORES   = 3,
    parameter int STREAMS = 5
) (
    input  logic                    clk,
    input  logic                    rst,

    input  logic [7:0][4:0]         enable,
    input  logic [7:0][7:0]         select,
    input  logic                    safe_state,
    input  logic [CORES-1:0]        core_fault,

    input  logic                    write_upper,
    input  logic                    write_lower,
    input  logic [2:0]              write_trip,
    input  logic [25:0]             write_data,
    input  logic [7:0][1:0]         limit_set,

    input  logic [CORES*STREAMS-1:0]       res_valid,
    input  logic [CORES*STREAMS-1:0][5:0]  res_index,
    input  logic [CORES*STREAMS-1:0][25:0] tap_operand,

    output logic [7:0]              trip
);

  localparam int N     = CORES * STREAMS;
  localparam int TRIPS = 8;

  function automatic logic [25:0] cleared(input logic [25:0] operand);
    return operand[24:17] == 0 ? '0 : operand;
  endfunction

  // Operand order, one subtraction per compare. Both operands come with every
  // zero cleared to all zero bits. The equality test runs beside the
  // subtraction instead of after it.
  function automatic logic above(input logic [25:0] a, input logic [25:0] b);
    logic [25:0] difference;
    logic        equal;
    difference = {1'b0, a[24:0]} - {1'b0, b[24:0]};
    equal      = a[24:0] == b[24:0];
    if (a[25] != b[25]) return b[25];
    if (a[25]) return difference[25];
    return !difference[25] && !equal;
  endfunction

  // Stream copies a cycle behind the long wire, beside the tap register
  logic [N-1:0]      valid_q;
  logic [N-1:0][5:0] index_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) valid_q <= '0;
    else valid_q <= res_valid;

  always_ff @(posedge clk) index_q <= res_index;

  // Stream history
  logic [3:0] slot;

  always_ff @(posedge clk or posedge rst)
    if (rst) slot <= '0;
    else slot <= slot + 4'd1;

  // One wide word a cycle in block RAM, which costs no logic cells. The read
  // address is the pick's slot, registered in the RAM. The RAM's slow output is
  // registered again, and that register keeps only the picked stream and clears
  // the others through its synchronous reset, so the stream select is an OR.
  logic [N*26-1:0]      history_read, history_out;
  logic [3:0]           pick_slot;
  logic [$clog2(N)-1:0] ram_from;

  (* ram_style = "block", no_rw_check *) logic [N*26-1:0] history [16];

  always_ff @(posedge clk) begin
    history[slot] <= tap_operand;
    history_read  <= history[pick_slot];
  end

  always_ff @(posedge clk)
    for (int i = 0; i < N; i++)
      if (ram_from != $clog2(N)'(i)) history_out[26 * i +: 26] <= '0;
      else history_out[26 * i +: 26] <= history_read[26 * i +: 26];

  // Last value of each trip's signal: its stream and slot
  logic [TRIPS-1:0]                 fresh, recheck, kept_valid;
  logic [TRIPS-1:0][$clog2(N)-1:0]  from;
  logic [TRIPS-1:0][3:0]            at;
  logic [TRIPS-1:0]                 found_now;
  logic [TRIPS-1:0][$clog2(N)-1:0]  from_now;

  always_comb
    for (int t = 0; t < TRIPS; t++) begin
      found_now[t] = 1'b0;
      from_now[t]  = '0;
      for (int i = 0; i < N; i++)
        if (valid_q[i] && select[t][7:6] == 2'(i / STREAMS) && index_q[i] == select[t][5:0]) begin
          found_now[t] = 1'b1;
          from_now[t]  = $clog2(N)'(i);
        end
    end

  // Pick, one-hot. A trip served in this round waits until every other request
  // has had its turn, so a value waits at most seven picks and is read long
  // before its history slot is written again.
  logic [TRIPS-1:0] served, taken;
  logic             pick, round_over;

  always_comb begin
    logic [TRIPS-1:0] request, eligible;
    request    = fresh | recheck;
    round_over = (request & ~served) == 0;
    eligible   = round_over ? request : request & ~served;
    for (int t = 0; t < TRIPS; t++) taken[t] = eligible[t] && (eligible & ((8'(1) << t) - 8'(1))) == 0;
    pick       = request != 0;
  end

  // RAM address a cycle after the pick, from registers only, and the fetch two
  // cycles after that
  logic [TRIPS-1:0]     picked, fresh_last;
  logic                 picked_fresh, address_valid, ram_valid, ram_fresh, fetch_valid, fetch_fresh;

  // Whether the pick was fresh, from the registered pick and flags rather
  // than behind the pick's priority logic
  assign picked_fresh = |(picked & fresh_last);
  logic [2:0]           ram_trip, fetch_trip;

  always_comb begin
    pick_slot = '0;
    for (int t = 0; t < TRIPS; t++)
      pick_slot = pick_slot | ({4{picked[t]}} & at[t]);
  end

  always_ff @(posedge clk) begin
    logic [2:0]           trip_number;
    logic [$clog2(N)-1:0] stream;
    trip_number = '0;
    stream      = '0;
    for (int t = 0; t < TRIPS; t++) begin
      trip_number = trip_number | ({3{picked[t]}} & 3'(t));
      stream      = stream | ({$clog2(N){picked[t]}} & from[t]);
    end
    picked       <= taken;
    fresh_last   <= fresh;
    ram_trip     <= trip_number;
    ram_fresh    <= picked_fresh;
    ram_from     <= stream;
    fetch_trip   <= ram_trip;
    fetch_fresh  <= ram_fresh;
  end

  // Kept values
  logic [25:0] kept [TRIPS];
  logic [25:0] fetched, value;

  always_comb begin
    fetched = '0;
    for (int i = 0; i < N; i++)
      fetched = fetched | history_out[26 * i +: 26];
  end

  assign value   = fetch_fresh ? fetched : kept_valid[fetch_trip] ? kept[fetch_trip] : '0;

  always_ff @(posedge clk)
    if (fetch_valid && fetch_fresh) kept[fetch_trip] <= fetched;

  // Limits, read by the compare alone. The register read-back takes its own
  // copy from the block's settings RAM.
  logic [25:0] upper [TRIPS];
  logic [25:0] lower [TRIPS];

  always_ff @(posedge clk) begin
    if (write_upper) upper[write_trip] <= write_data;
    if (write_lower) lower[write_trip] <= write_data;
  end

  // Limits read beside the fetch, so the compare starts from registers
  logic              compare_valid, compare_upper_zero, compare_lower_zero;
  logic [2:0]        compare_trip;
  logic [25:0]       compare_value, compare_upper, compare_lower;
  logic [TRIPS-1:0]  outside;

  wire [25:0] limit_upper = upper[fetch_trip];
  wire [25:0] limit_lower = lower[fetch_trip];

  // The configuration reset clears the written flags without a write
  logic [7:0][1:0] limit_set_last;

  always_ff @(posedge clk) limit_set_last <= limit_set;

  // A limit never written is zero, like one with a zero exponent, and every
  // positive value lies above it
  always_ff @(posedge clk) begin
    logic [1:0] fetch_set;
    fetch_set          = limit_set[fetch_trip];
    compare_trip       <= fetch_trip;
    compare_value      <= cleared(value);
    compare_upper      <= limit_upper;
    compare_lower      <= limit_lower;
    compare_upper_zero <= !fetch_set[0] || limit_upper[24:17] == 0;
    compare_lower_zero <= !fetch_set[1] || limit_lower[24:17] == 0;
  end

  wire above_upper = compare_upper_zero ? !compare_value[25] && compare_value != 0 : above(compare_value, compare_upper);
  wire below_lower = compare_lower_zero ? compare_value[25] : above(compare_lower, compare_value);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fresh         <= '0;
      recheck       <= '1;
      kept_valid    <= '0;
      from          <= '0;
      at            <= '0;
      served        <= '0;
      address_valid <= 1'b0;
      ram_valid     <= 1'b0;
      fetch_valid   <= 1'b0;
      compare_valid <= 1'b0;
      outside       <= '0;
    end else begin
      address_valid <= pick;
      ram_valid     <= address_valid;
      fetch_valid   <= ram_valid;
      compare_valid <= fetch_valid;
      served <= (round_over ? '0 : served) | taken;

      for (int t = 0; t < TRIPS; t++) begin
        if (found_now[t]) begin
          fresh[t] <= 1'b1;
          from[t]  <= from_now[t];
          at[t]    <= slot;
        end else if (taken[t]) begin
          fresh[t] <= 1'b0;
        end

        if ((write_upper || write_lower) && write_trip == 3'(t) || limit_set[t] != limit_set_last[t])
          recheck[t] <= 1'b1;
        else if (taken[t])
          recheck[t] <= 1'b0;
      end
      if (fetch_valid && fetch_fresh) kept_valid[fetch_trip] <= 1'b1;

      if (compare_valid) outside[compare_trip] <= above_upper || below_lower;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) trip <= '1;
    else
      for (int t = 0; t < TRIPS; t++)
        trip[t] <= safe_state
                || (|(enable[t][CORES:1] & core_fault))
                || (enable[t][4] && outside[t]);

endmodule
