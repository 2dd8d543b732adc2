// Sine source u = A * s + offset for one phase per cycle. The table gives the
// two entries around the phase, the step between them is scaled by the
// fraction of the phase, and the interpolated integer is normalized into the
// operand s with 2^17 as 1.0. A narrow FDP then forms the product with the
// amplitude and adds the offset as an operand, rounded to a value.
module kh_sine #(
  parameter int    TAG_W = 8,
  parameter string TABLE = "rtl/arith/sine_table.mem"
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  input  logic [31:0]      in_phase,
  input  logic [43:0]      in_amplitude,
  input  logic [43:0]      in_offset,
  input  logic [TAG_W-1:0] in_tag,

  output logic             out_valid,
  output logic [TAG_W-1:0] out_tag,
  output logic [43:0]      out_value,
  output logic             out_overflow
);

  localparam int SAMPLE_LATENCY = 6;

  logic [18:0] table_rom [1024];

  initial $readmemh(TABLE, table_rom);

  // Phase capture
  logic             phase_valid;
  logic [9:0]       phase_index;
  logic [9:0]       phase_fraction;
  logic [TAG_W-1:0] phase_tag;

  always_ff @(posedge clk) begin
    if (rst) phase_valid <= 1'b0;
    else     phase_valid <= in_valid;
    phase_index    <= in_phase[31:22];
    phase_fraction <= in_phase[21:12];
    phase_tag      <= in_tag;
  end

  // Amplitude and offset wait for the sample
  logic [SAMPLE_LATENCY-1:0][43:0] amplitude_line;
  logic [SAMPLE_LATENCY-1:0][43:0] offset_line;

  always_ff @(posedge clk) begin
    amplitude_line[0] <= in_amplitude;
    offset_line[0]    <= in_offset;
    for (int s = 1; s < SAMPLE_LATENCY; s++) begin
      amplitude_line[s] <= amplitude_line[s-1];
      offset_line[s]    <= offset_line[s-1];
    end
  end

  logic unused_phase;
  assign unused_phase = ^in_phase[11:0];

  // Table read
  logic               read_valid;
  logic signed [18:0] read_low, read_high;
  logic [9:0]         read_fraction;
  logic [TAG_W-1:0]   read_tag;

  always_ff @(posedge clk) begin
    read_low  <= table_rom[phase_index];
    read_high <= table_rom[phase_index + 10'd1];
  end

  always_ff @(posedge clk) begin
    if (rst) read_valid <= 1'b0;
    else     read_valid <= phase_valid;
    read_fraction <= phase_fraction;
    read_tag      <= phase_tag;
  end

  // Step between entries
  // Neighbouring entries of a 1024-point sine differ by at most about 805, so
  // the step fits an 18-bit signed multiplier input.
  logic               step_valid;
  logic signed [17:0] step;
  logic signed [18:0] step_base;
  logic [9:0]         step_fraction;
  logic [TAG_W-1:0]   step_tag;

  always_ff @(posedge clk) begin
    if (rst) step_valid <= 1'b0;
    else     step_valid <= read_valid;
    step          <= 18'(read_high - read_low);
    step_base     <= read_low;
    step_fraction <= read_fraction;
    step_tag      <= read_tag;
  end

  // Interpolation
  logic               scaled_valid;
  logic signed [28:0] scaled;
  logic signed [18:0] scaled_base;
  logic [TAG_W-1:0]   scaled_tag;

  always_ff @(posedge clk) begin
    if (rst) scaled_valid <= 1'b0;
    else     scaled_valid <= step_valid;
    scaled      <= step * $signed({1'b0, step_fraction});
    scaled_base <= step_base;
    scaled_tag  <= step_tag;
  end

  logic               sample_valid;
  logic signed [19:0] sample;
  logic [TAG_W-1:0]   sample_tag;

  always_ff @(posedge clk) begin
    if (rst) sample_valid <= 1'b0;
    else     sample_valid <= scaled_valid;
    sample     <= 20'(scaled_base) + 20'(scaled >>> 10);
    sample_tag <= scaled_tag;
  end

  // Magnitude
  logic             magnitude_valid;
  logic [18:0]      magnitude;
  logic             magnitude_sign;
  logic [TAG_W-1:0] magnitude_tag;

  always_ff @(posedge clk) begin
    if (rst) magnitude_valid <= 1'b0;
    else     magnitude_valid <= sample_valid;
    magnitude      <= 19'(sample[19] ? -sample : sample);
    magnitude_sign <= sample[19];
    magnitude_tag  <= sample_tag;
  end

  // Normalization
  // The magnitude is at most 2^17, so its leading one sits at bit 17 or
  // below and the exponent is 110 plus that position.
  logic [43:0] sample_word;

  always_comb begin
    logic [4:0]  lead;
    logic [16:0] fraction;
    lead = 5'd0;
    for (int b = 0; b < 18; b++)
      if (magnitude[b]) lead = 5'(b);
    fraction = 17'(magnitude[17:0] << (5'd17 - lead));
    if (magnitude == 0)
      sample_word = '0;
    else
      sample_word = {magnitude_sign, 8'(8'd110 + 8'(lead)), fraction, 18'd0};
  end

  logic unused_magnitude;
  assign unused_magnitude = magnitude[18];

  // Product and offset
  logic        source_ready;
  logic [43:0] source_a [1];
  logic [43:0] source_b [1];
  logic [43:0] source_pass [1];
  logic        source_positive;

  assign source_a[0]    = amplitude_line[SAMPLE_LATENCY-1];
  assign source_b[0]    = sample_word;
  assign source_pass[0] = offset_line[SAMPLE_LATENCY-1];

  /* verilator lint_off PINCONNECTEMPTY */
  kh_fdp #(
    .LONG(0), .TERMS(1), .SLOTS(1), .PASS(1), .TAG_W(TAG_W), .PASS_OPERAND(1)
  ) source (
    .clk, .rst,
    .in_valid(magnitude_valid), .in_ready(source_ready),
    .in_a(source_a), .in_b(source_b), .in_count(1'b1), .in_pass(source_pass),
    .in_round(2'd3), .in_tag(magnitude_tag),
    .out_valid, .out_tag, .out_value, .out_positive(source_positive), .out_overflow,
    .sign_valid(), .sign_tag(), .sign_positive()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // The narrow FDP of one product and one pass-through term takes 6 cycles.
  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = SAMPLE_LATENCY + 6;
  /* verilator lint_on UNUSEDPARAM */

  logic unused_source;
  assign unused_source = source_ready ^ source_positive;

endmodule
