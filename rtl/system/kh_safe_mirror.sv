// Safe codes copied into the osc domain by a four-phase handshake. The
// snapshot register stays static from request to acknowledge, so the osc
// side can load it without a synchronizer on the data. The solver side is
// reset with the safe codes themselves, by the configuration reset alone, so
// a control reset never ends a copy in flight or clears the snapshot under it.
module kh_safe_mirror #(
    parameter int CHANNELS = 12
) (
    input  logic                        clk,
    input  logic                        rst_cfg,
    input  logic [CHANNELS-1:0][13:0]   safe_code,

    input  logic                        clk_osc,
    input  logic                        rst_osc,
    output logic [CHANNELS-1:0][13:0]   osc_safe_code
);

  // Solver side
  logic [CHANNELS-1:0][13:0] snapshot;
  logic                      request, acknowledge;
  logic                      dirty;
  logic                      osc_request, osc_ack;

  always_ff @(posedge clk or posedge rst_cfg)
    if (rst_cfg) begin
      request  <= 1'b0;
      dirty    <= 1'b1;
      snapshot <= '0;
    end else begin
      if (safe_code != snapshot) dirty <= 1'b1;
      if (!request && !acknowledge && dirty) begin
        snapshot <= safe_code;
        dirty    <= 1'b0;
        request  <= 1'b1;
      end else if (request && acknowledge) begin
        request <= 1'b0;
      end
    end

  // The acknowledge synchronizer has no reset, so that after a configuration
  // reset the next request still waits for the osc side to drop its answer
  // to the last one
  kh_sync sync_ack (.clk(clk), .rst(1'b0), .d(osc_ack), .q(acknowledge));

  // Osc side
  kh_sync sync_request (.clk(clk_osc), .rst(rst_osc), .d(request), .q(osc_request));

  always_ff @(posedge clk_osc or posedge rst_osc)
    if (rst_osc) begin
      osc_ack       <= 1'b0;
      osc_safe_code <= '0;
    end else begin
      if (osc_request && !osc_ack) osc_safe_code <= snapshot;
      osc_ack <= osc_request;
    end

endmodule
